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

  logic [15:0]      offer_group;
  logic [15:0]      offer_entry;
  logic [15:0]      offered_group;
  logic [15:0]      offered_entry;
  logic [15:0]      next_group;
  logic [15:0]      next_entry;
  logic [15:0]      group_free;
  logic [15:0][3:0] group_first;
  logic [15:0]      group_free_q;
  logic [15:0][3:0] group_first_q;
  logic             any_free;
  logic [3:0]       group_index;
  logic [3:0]       entry_index;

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
  // The entries offered in this cycle and the one before count as taken,
  // whether or not the table took them. That covers an entry taken but not
  // yet marked busy, and keeps the allocation decision out of this stage.
  // The offers are held one-hot by group and by entry to keep this stage
  // short.
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      logic [4:0]  first;
      logic [15:0] excluded;
      excluded           = (offer_group[group] ? offer_entry : 16'd0) | (offered_group[group] ? offered_entry : 16'd0);
      first              = first_of_sixteen(~(busy[16 * group +: 16] | excluded));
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
  // The group is picked one-hot, each bit from an OR of the groups below
  // it, and every result is an AND-OR over the groups, so that no carry
  // chain or binary index lies in the path to the offer.
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      next_group[group] = group_free_q[group] && ((group_free_q & ((16'd1 << group) - 16'd1)) == 16'd0);
    end
    any_free    = (group_free_q != 16'd0);
    next_entry  = '0;
    group_index = '0;
    entry_index = '0;
    for (int group = 0; group < 16; group++) begin
      next_entry  = next_entry | (next_group[group] ? (16'd1 << group_first_q[group]) : 16'd0);
      group_index = group_index | (next_group[group] ? 4'(group) : 4'd0);
      entry_index = entry_index | (next_group[group] ? group_first_q[group] : 4'd0);
    end
  end

  // The result leaves out the entries offered two and three cycles before,
  // and a table allocates at most every second cycle and marks its entry
  // busy within two cycles, so it never takes an entry twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found         <= 1'b0;
      index         <= '0;
      offer_group   <= '0;
      offer_entry   <= '0;
      offered_group <= '0;
      offered_entry <= '0;
    end else begin
      found         <= any_free;
      index         <= {group_index, entry_index};
      offer_group   <= next_group;
      offer_entry   <= next_entry;
      offered_group <= offer_group;
      offered_entry <= offer_entry;
    end
  end

endmodule
