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

  output logic [$clog2(RING+2)-1:0] mesh_occupancy,
  output logic [$clog2(RING+2)-1:0] d2d_occupancy
);

  localparam int MESH_WIDTH = ADDR_BITS + 1 + 8 + CB_INDEX_BITS + 1;
  localparam int D2D_WIDTH  = ADDR_BITS + 1 + 4 + CB_INDEX_BITS + 1;

  logic [ADDR_BITS-1:0]     probe_addr;
  logic [CB_INDEX_BITS-1:0] probe_entry;
  logic                     mesh_write;
  logic                     d2d_write;
  logic [MESH_WIDTH-1:0]    mesh_item;
  logic [D2D_WIDTH-1:0]     d2d_item;
  logic [MESH_WIDTH-1:0]    mesh_out;
  logic [D2D_WIDTH-1:0]     d2d_out;

  // A victim probe carries the victim's line in the requester's set and slice
  assign probe_addr = decision.victim_valid ?
                      {decision.victim_tag, decision.request.addr[13:0]} :
                      decision.request.addr;
  assign probe_entry = decision.victim_valid ? victim_entry : decision.read_entry;

  assign mesh_write = decision.valid & decision.probe_valid & (decision.probe_targets[7:0] != 8'd0);
  assign d2d_write = decision.valid & decision.probe_valid & (decision.probe_targets[11:8] != 4'd0);

  assign mesh_item = {decision.probe_bcast, probe_entry, decision.probe_targets[7:0],
                      decision.probe_kind, probe_addr};
  assign d2d_item = {decision.probe_bcast, probe_entry, decision.probe_targets[11:8],
                     decision.probe_kind, probe_addr};

  // Mesh side
  pf_out_fifo #(
    .WIDTH (MESH_WIDTH),
    .RING  (RING)
  ) u_mesh_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write0_valid (mesh_write),
    .write0_data  (mesh_item),
    .write1_valid (1'b0),
    .write1_data  ('0),
    .out_valid    (mesh_probe_valid),
    .out_ready    (mesh_probe_ready),
    .out_data     (mesh_out),
    .occupancy    (mesh_occupancy)
  );

  assign mesh_probe_data = {33'd0,
                            mesh_out[MESH_WIDTH-1],
                            mesh_out[MESH_WIDTH-2 -: CB_INDEX_BITS],
                            4'd0,
                            mesh_out[ADDR_BITS+8 -: 8],
                            1'b0,
                            mesh_out[ADDR_BITS],
                            mesh_out[ADDR_BITS-1:0]};

  // Die-to-die side
  pf_out_fifo #(
    .WIDTH (D2D_WIDTH),
    .RING  (RING)
  ) u_d2d_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write0_valid (d2d_write),
    .write0_data  (d2d_item),
    .write1_valid (1'b0),
    .write1_data  ('0),
    .out_valid    (d2d_probe_valid),
    .out_ready    (d2d_probe_ready),
    .out_data     (d2d_out),
    .occupancy    (d2d_occupancy)
  );

  assign d2d_probe_data = {33'd0,
                           d2d_out[D2D_WIDTH-1],
                           d2d_out[D2D_WIDTH-2 -: CB_INDEX_BITS],
                           d2d_out[ADDR_BITS+4 -: 4],
                           8'd0,
                           1'b0,
                           d2d_out[ADDR_BITS],
                           d2d_out[ADDR_BITS-1:0]};

endmodule
