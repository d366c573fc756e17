// ----------------------------------------------------------------------
// pf_free_finder.sv    Registered lowest free entry of a table
// ----------------------------------------------------------------------

module pf_free_finder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] busy,
  output logic         found,
  output logic [7:0]   index
);

  logic [15:0]      group_free;
  logic [15:0][3:0] group_first;
  logic             any_free;
  logic [3:0]       group_index;

  // Lowest free entry in each group of sixteen
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_free[group]  = 1'b0;
      group_first[group] = 4'd0;
      for (int entry = 15; entry >= 0; entry--) begin
        if (!busy[16 * group + entry]) begin
          group_free[group]  = 1'b1;
          group_first[group] = entry[3:0];
        end
      end
    end
  end

  // Lowest group with a free entry
  always_comb begin
    any_free    = 1'b0;
    group_index = 4'd0;
    for (int group = 15; group >= 0; group--) begin
      if (group_free[group]) begin
        any_free    = 1'b1;
        group_index = group[3:0];
      end
    end
  end

  // The result is one cycle old, so a table allocates at most every
  // second cycle and never takes the entry it took in the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      index <= '0;
    end else begin
      found <= any_free;
      index <= {group_index, group_first[group_index]};
    end
  end

endmodule
