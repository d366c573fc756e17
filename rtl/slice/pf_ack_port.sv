// ----------------------------------------------------------------------
// pf_ack_port.sv    Acknowledgement port register, always ready
// ----------------------------------------------------------------------

module pf_ack_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open_next,

  input  logic        rsp_in_valid,
  output logic        rsp_in_ready,
  input  logic [11:0] rsp_in_data,

  output logic        ack_valid,
  output logic [11:0] ack_data
);

  logic captured_valid;
  logic ready_held;
  logic ready_seen;

  // The port is registered as it stands, and qualified by the ready that the
  // slice showed in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held <= 1'b0;
      ready_seen <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      ready_held <= open_next;
      ready_seen <= rsp_in_ready;
      captured_valid <= rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_data <= rsp_in_data;
  end

  assign ack_valid = captured_valid & ready_seen;

  // The ready falls with rst_n itself, so that nothing is taken on the edge
  // that resets the slice
  assign rsp_in_ready = ready_held & rst_n;

endmodule
