// ----------------------------------------------------------------------
// pf_response_unit.sv    Grants and evict-done responses to requesters
// ----------------------------------------------------------------------

module pf_response_unit
  import pf_slice_pkg::*;
#(
  parameter int RING = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  decision_t                 decision,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                      late_valid,
  input  logic [62:0]               late_data,
  input  logic                      late_remote,
  output logic                      late_accept,
  input  logic [3:0]                in_flight,

  output logic                      mesh_rsp_out_valid,
  input  logic                      mesh_rsp_out_ready,
  output logic [63:0]               mesh_rsp_out_data,
  output logic                      d2d_rsp_out_valid,
  input  logic                      d2d_rsp_out_ready,
  output logic [63:0]               d2d_rsp_out_data,

  output logic [$clog2(RING+3)-1:0] mesh_occupancy,
  output logic [$clog2(RING+3)-1:0] d2d_occupancy
);

  logic [62:0]          now_data;
  logic [CB_INDEX_BITS-1:0] now_entry;
  logic                 now_mesh;
  logic                 now_d2d;
  logic                 mesh_room;
  logic                 d2d_room;
  logic [62:0]          mesh_out;
  logic [62:0]          d2d_out;

  // Responses decided in the lookup
  assign now_entry = (decision.rsp_kind == RSP_EVICT_DONE) ? '0 : decision.read_entry;
  assign now_data = {decision.rsp_error, decision.request.addr, decision.request.txn,
                     decision.request.agent, now_entry, decision.rsp_kind};
  assign now_mesh = decision.valid & decision.rsp_now & ~decision.request.remote;
  assign now_d2d = decision.valid & decision.rsp_now & decision.request.remote;

  // Responses released by acknowledgements take space beyond the lookups'
  // reservations.
  assign mesh_room = (5'(mesh_occupancy) + 5'(in_flight)) <= 5'(RING);
  assign d2d_room = (5'(d2d_occupancy) + 5'(in_flight)) <= 5'(RING);
  assign late_accept = late_valid & (late_remote ? d2d_room : mesh_room);

  // Mesh side
  pf_out_fifo #(
    .WIDTH (63),
    .RING  (RING)
  ) u_mesh_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write0_valid (now_mesh),
    .write0_data  (now_data),
    .write1_valid (late_accept & ~late_remote),
    .write1_data  (late_data),
    .out_valid    (mesh_rsp_out_valid),
    .out_ready    (mesh_rsp_out_ready),
    .out_data     (mesh_out),
    .occupancy    (mesh_occupancy)
  );

  assign mesh_rsp_out_data = {1'b0, mesh_out};

  // Die-to-die side
  pf_out_fifo #(
    .WIDTH (63),
    .RING  (RING)
  ) u_d2d_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write0_valid (now_d2d),
    .write0_data  (now_data),
    .write1_valid (late_accept & late_remote),
    .write1_data  (late_data),
    .out_valid    (d2d_rsp_out_valid),
    .out_ready    (d2d_rsp_out_ready),
    .out_data     (d2d_out),
    .occupancy    (d2d_occupancy)
  );

  assign d2d_rsp_out_data = {1'b0, d2d_out};

endmodule
