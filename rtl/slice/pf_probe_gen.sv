// ----------------------------------------------------------------------
// pf_probe_gen.sv    Directed and broadcast probes to both sides
// ----------------------------------------------------------------------

module pf_probe_gen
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
  input  logic [CB_INDEX_BITS-1:0]  victim_entry,

  output logic                      mesh_probe_valid,
  input  logic                      mesh_probe_ready,
  output logic [95:0]               mesh_probe_data,
  output logic                      d2d_probe_valid,
  input  logic                      d2d_probe_ready,
  output logic [95:0]               d2d_probe_data,

  output logic [$clog2(RING+3)-1:0] mesh_occupancy,
  output logic [$clog2(RING+3)-1:0] d2d_occupancy
);

  // Probe fields, the targets of one side apart
  typedef struct packed {
    logic                     victim;
    logic [7:0]               txn;
    logic [3:0]               agent;
    logic                     bcast;
    logic [CB_INDEX_BITS-1:0] entry;
    logic                     kind;
    logic [ADDR_BITS-1:0]     addr;
  } common_t;

  localparam int COMMON_WIDTH = $bits(common_t);
  localparam int MESH_WIDTH   = COMMON_WIDTH + 8;
  localparam int D2D_WIDTH    = COMMON_WIDTH + 4;

  common_t                  victim_common;
  common_t                  own_common;
  common_t                  mesh_common;
  common_t                  d2d_common;
  logic [7:0]               mesh_targets;
  logic [3:0]               d2d_targets;
  logic                     mesh_victim_write;
  logic                     mesh_own_write;
  logic                     d2d_victim_write;
  logic                     d2d_own_write;
  logic [MESH_WIDTH-1:0]    mesh_out;
  logic [D2D_WIDTH-1:0]     d2d_out;

  // A victim probe carries the victim's line in the requester's set and
  // slice, and the requester of the lookup that evicted it.
  assign victim_common = '{
    victim: 1'b1,
    txn:    decision.request.txn,
    agent:  decision.request.agent,
    bcast:  1'b0,
    entry:  victim_entry,
    kind:   PROBE_INVALIDATE,
    addr:   {decision.victim_tag, decision.request.addr[13:0]}
  };

  assign own_common = '{
    victim: 1'b0,
    txn:    decision.request.txn,
    agent:  decision.request.agent,
    bcast:  decision.probe_bcast,
    entry:  decision.read_entry,
    kind:   decision.probe_kind,
    addr:   decision.request.addr
  };

  // The victim's probe takes the first write port, so that it leaves ahead
  // of a broadcast read's own probe of the same lookup.
  assign mesh_victim_write = decision.valid & decision.victim_valid & (decision.victim_targets[7:0] != 8'd0);
  assign mesh_own_write = decision.valid & decision.probe_valid & (decision.probe_targets[7:0] != 8'd0);
  assign d2d_victim_write = decision.valid & decision.victim_valid & (decision.victim_targets[11:8] != 4'd0);
  assign d2d_own_write = decision.valid & decision.probe_valid & (decision.probe_targets[11:8] != 4'd0);

  // Mesh side
  pf_out_fifo #(
    .WIDTH (MESH_WIDTH),
    .RING  (RING)
  ) u_mesh_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write0_valid (mesh_victim_write),
    .write0_data  ({decision.victim_targets[7:0], victim_common}),
    .write1_valid (mesh_own_write),
    .write1_data  ({decision.probe_targets[7:0], own_common}),
    .out_valid    (mesh_probe_valid),
    .out_ready    (mesh_probe_ready),
    .out_data     (mesh_out),
    .occupancy    (mesh_occupancy)
  );

  assign mesh_common = mesh_out[COMMON_WIDTH-1:0];
  assign mesh_targets = mesh_out[MESH_WIDTH-1:COMMON_WIDTH];
  assign mesh_probe_data = {20'd0, mesh_common.victim, mesh_common.txn, mesh_common.agent,
                            mesh_common.bcast, mesh_common.entry, 4'd0, mesh_targets,
                            1'b0, mesh_common.kind, mesh_common.addr};

  // Die-to-die side
  pf_out_fifo #(
    .WIDTH (D2D_WIDTH),
    .RING  (RING)
  ) u_d2d_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write0_valid (d2d_victim_write),
    .write0_data  ({decision.victim_targets[11:8], victim_common}),
    .write1_valid (d2d_own_write),
    .write1_data  ({decision.probe_targets[11:8], own_common}),
    .out_valid    (d2d_probe_valid),
    .out_ready    (d2d_probe_ready),
    .out_data     (d2d_out),
    .occupancy    (d2d_occupancy)
  );

  assign d2d_common = d2d_out[COMMON_WIDTH-1:0];
  assign d2d_targets = d2d_out[D2D_WIDTH-1:COMMON_WIDTH];
  assign d2d_probe_data = {20'd0, d2d_common.victim, d2d_common.txn, d2d_common.agent,
                           d2d_common.bcast, d2d_common.entry, d2d_targets, 8'd0,
                           1'b0, d2d_common.kind, d2d_common.addr};

endmodule
