// ----------------------------------------------------------------------
// pf_round_robin.sv    Four-way round-robin arbiter
// ----------------------------------------------------------------------

module pf_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic       grant_valid,
  output logic [1:0] grant_index
);

  logic [1:0] last;
  logic [1:0] candidate;

  // First requester after the last one granted
  always_comb begin
    grant_valid = 1'b0;
    grant_index = last;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + step[1:0];
      if (request[candidate]) begin
        grant_valid = 1'b1;
        grant_index = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (advance && grant_valid) begin
      last <= grant_index;
    end
  end

endmodule
