// ----------------------------------------------------------------------
// pf_free_finder.sv    Lowest free entry of a table, in two stages
// ----------------------------------------------------------------------

module pf_free_finder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] busy,
  output logic         found,
  output logic [7:0]   index
);

  logic [255:0]     candidate;
  logic [255:0]     taken;
  logic [15:0]      group_free;
  logic [15:0][3:0] group_first;
  logic [15:0]      group_free_q;
  logic [15:0][3:0] group_first_q;
  logic             any_free;
  logic [3:0]       group_index;

  // Lowest free bit of four
  function automatic logic [2:0] first_of_four(input logic [3:0] free);
    logic [2:0] result;
    result[2] = |free;
    if (free[0]) begin
      result[1:0] = 2'd0;
    end else if (free[1]) begin
      result[1:0] = 2'd1;
    end else if (free[2]) begin
      result[1:0] = 2'd2;
    end else begin
      result[1:0] = 2'd3;
    end
    return result;
  endfunction

  // Lowest free bit of sixteen, as a tree of fours
  function automatic logic [4:0] first_of_sixteen(input logic [15:0] free);
    logic [3:0][2:0] quarter;
    logic [3:0]      quarter_free;
    logic [2:0]      chosen;
    for (int part = 0; part < 4; part++) begin
      quarter[part]      = first_of_four(free[4 * part +: 4]);
      quarter_free[part] = quarter[part][2];
    end
    chosen = first_of_four(quarter_free);
    return {chosen[2], chosen[1:0], quarter[chosen[1:0]][1:0]};
  endfunction

  // Stage 1: lowest free entry of each group
  // The entry offered now counts as taken, whether or not the table takes
  // it, which keeps the slow allocation decision out of this stage.
  assign candidate = found ? (256'd1 << index) : '0;
  assign taken     = busy | candidate;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      logic [4:0] first;
      first              = first_of_sixteen(~taken[16 * group +: 16]);
      group_free[group]  = first[4];
      group_first[group] = first[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_free_q  <= '0;
      group_first_q <= '0;
    end else begin
      group_free_q  <= group_free;
      group_first_q <= group_first;
    end
  end

  // Stage 2: lowest group with a free entry
  always_comb begin
    logic [4:0] first;
    first       = first_of_sixteen(group_free_q);
    any_free    = first[4];
    group_index = first[3:0];
  end

  // The result leaves out the entry offered two cycles before, and the
  // table allocates at most every second cycle, so it never takes an
  // entry twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      index <= '0;
    end else begin
      found <= any_free;
      index <= {group_index, group_first_q[group_index]};
    end
  end

endmodule
