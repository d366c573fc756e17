// ----------------------------------------------------------------------
// pf_slice.sv    Probe filter slice
// ----------------------------------------------------------------------

module pf_slice
  import pf_slice_pkg::*;
#(
  parameter int LOOKUP_BANKS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic        mesh_req_valid,
  output logic        mesh_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] mesh_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        mesh_probe_valid,
  input  logic        mesh_probe_ready,
  output logic [95:0] mesh_probe_data,
  input  logic        mesh_rsp_in_valid,
  output logic        mesh_rsp_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] mesh_rsp_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        mesh_rsp_out_valid,
  input  logic        mesh_rsp_out_ready,
  output logic [63:0] mesh_rsp_out_data,

  input  logic        d2d_req_valid,
  output logic        d2d_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] d2d_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        d2d_probe_valid,
  input  logic        d2d_probe_ready,
  output logic [95:0] d2d_probe_data,
  input  logic        d2d_rsp_in_valid,
  output logic        d2d_rsp_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] d2d_rsp_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        d2d_rsp_out_valid,
  input  logic        d2d_rsp_out_ready,
  output logic [63:0] d2d_rsp_out_data,

  output logic        bank_cmd_valid,
  input  logic        bank_cmd_ready,
  output logic [31:0] bank_cmd_data,

  input  logic        config_broadcast,
  output logic        status_ready,
  output logic        status_ce,
  output logic        status_ue,
  output logic        status_stray
);

  localparam int QUEUE_DEPTH = 16;
  localparam int INDEX_BITS  = $clog2(QUEUE_DEPTH);
  localparam int OUT_RING    = 8;
  localparam int COUNT_BITS  = $clog2(OUT_RING + 3);

  // Scan chains are stitched in the layout flow
  assign scan_out = 4'd0;

  // ----------------------------------------------------------------------
  // Clearing and configuration
  // ----------------------------------------------------------------------
  logic       clearing;
  logic [7:0] clear_word;
  logic       open;
  logic       open_next;
  logic       broadcast;

  pf_slice_clear u_clear (
    .clk        (clk),
    .rst_n      (rst_n),
    .clearing   (clearing),
    .clear_word (clear_word),
    .open       (open),
    .open_next  (open_next)
  );

  assign status_ready = open;

  // Output valids closed by the reset
  // A valid falls in the cycle that rst_n falls, so no message leaves on the
  // edge that resets the logic behind it.
  logic mesh_probe_held;
  logic d2d_probe_held;
  logic mesh_rsp_out_held;
  logic d2d_rsp_out_held;
  logic bank_cmd_held;

  assign mesh_probe_valid   = mesh_probe_held & rst_n;
  assign d2d_probe_valid    = d2d_probe_held & rst_n;
  assign mesh_rsp_out_valid = mesh_rsp_out_held & rst_n;
  assign d2d_rsp_out_valid  = d2d_rsp_out_held & rst_n;
  assign bank_cmd_valid     = bank_cmd_held & rst_n;

  always_ff @(posedge clk) begin
    broadcast <= config_broadcast;
  end

  // ----------------------------------------------------------------------
  // Request queue
  // ----------------------------------------------------------------------
  logic [LOOKUP_BANKS-1:0]  slot_free;
  logic                     outputs_free;
  logic                     two_free;
  logic                     issue_valid;
  logic [LOOKUP_BANKS-1:0]  issue_bank;
  request_t                 issue_request;
  logic                     issue_malformed;
  logic [INDEX_BITS-1:0]    issue_index;
  logic                     kill_valid;
  logic [INDEX_BITS-1:0]    kill_index;
  logic [CB_INDEX_BITS-1:0] kill_entry;
  logic                     finish_valid;
  logic [INDEX_BITS-1:0]    finish_index;
  logic                     finish_retry;
  logic [CB_ENTRIES-1:0]    released;
  logic                     freed;

  pf_req_queue #(
    .DEPTH        (QUEUE_DEPTH),
    .LOOKUP_BANKS (LOOKUP_BANKS)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .open             (open_next),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_ready   (mesh_req_ready),
    .mesh_req_data    (mesh_req_data[56:0]),
    .d2d_req_valid    (d2d_req_valid),
    .d2d_req_ready    (d2d_req_ready),
    .d2d_req_data     (d2d_req_data[56:0]),
    .slot_free        (slot_free),
    .outputs_free     (outputs_free),
    .entries_free     (two_free),
    .issue_valid      (issue_valid),
    .issue_bank       (issue_bank),
    .issue_request    (issue_request),
    .issue_malformed  (issue_malformed),
    .issue_index      (issue_index),
    .kill_valid       (kill_valid),
    .kill_index       (kill_index),
    .kill_entry       (kill_entry),
    .finish_valid     (finish_valid),
    .finish_index     (finish_index),
    .finish_retry     (finish_retry),
    .released         (released),
    .freed            (freed)
  );

  // ----------------------------------------------------------------------
  // Lookup banks
  // ----------------------------------------------------------------------
  // One instance holds the macros and the decision pipeline of every lookup
  // bank, so that the macros keep their paths for either value of
  // LOOKUP_BANKS. One request issues per cycle, so at most one bank is in
  // each of the hold check and the decision in any cycle.
  logic [LOOKUP_BANKS-1:0]                  bank_check_valid;
  request_t [LOOKUP_BANKS-1:0]              bank_check_request;
  logic [LOOKUP_BANKS-1:0]                  bank_check_read;
  logic [LOOKUP_BANKS-1:0]                  bank_check_exempt;
  logic [LOOKUP_BANKS-1:0][INDEX_BITS-1:0]  bank_check_index;
  logic [LOOKUP_BANKS-1:0]                  bank_finish_valid;
  logic [LOOKUP_BANKS-1:0][INDEX_BITS-1:0]  bank_finish_index;
  logic [LOOKUP_BANKS-1:0]                  bank_finish_retry;
  decision_t [LOOKUP_BANKS-1:0]             bank_decision;
  logic [LOOKUP_BANKS-1:0]                  bank_status_ce;
  logic [LOOKUP_BANKS-1:0]                  bank_status_ue;

  logic                     check_valid;
  request_t                 check_request;
  logic                     check_read;
  logic                     check_exempt;
  logic [INDEX_BITS-1:0]    check_index;
  logic                     check_kill;
  logic [CB_INDEX_BITS-1:0] check_held_entry;
  logic [CB_INDEX_BITS-1:0] check_entry;
  logic [ENTRIES-1:0]       check_held_mask;
  decision_t                decision;
  logic                     ce_event;
  logic                     ue_event;

  for (genvar b = 0; b < 1; b++) begin : g_bank
    pf_lookup_bank #(
      .PIPELINES  (LOOKUP_BANKS),
      .INDEX_BITS (INDEX_BITS)
    ) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .config_broadcast (broadcast),
      .clearing         (clearing),
      .clear_word       (clear_word),
      .issue_valid      (issue_bank),
      .issue_request    (issue_request),
      .issue_malformed  (issue_malformed),
      .issue_index      (issue_index),
      .slot_free        (slot_free),
      .check_valid      (bank_check_valid),
      .check_request    (bank_check_request),
      .check_read       (bank_check_read),
      .check_exempt     (bank_check_exempt),
      .check_index      (bank_check_index),
      .check_kill       (check_kill),
      .check_entry      (check_entry),
      .check_held_mask  (check_held_mask),
      .finish_valid     (bank_finish_valid),
      .finish_index     (bank_finish_index),
      .finish_retry     (bank_finish_retry),
      .decision         (bank_decision),
      .status_ce        (bank_status_ce),
      .status_ue        (bank_status_ue)
    );
  end

  always_comb begin
    check_valid = 1'b0;
    check_request = '0;
    check_read = 1'b0;
    check_exempt = 1'b0;
    check_index = '0;
    finish_valid = 1'b0;
    finish_index = '0;
    finish_retry = 1'b0;
    decision = '0;
    for (int b = 0; b < LOOKUP_BANKS; b++) begin
      check_valid = check_valid | bank_check_valid[b];
      check_request = check_request | ({$bits(request_t){bank_check_valid[b]}} & bank_check_request[b]);
      check_read = check_read | (bank_check_valid[b] & bank_check_read[b]);
      check_exempt = check_exempt | (bank_check_valid[b] & bank_check_exempt[b]);
      check_index = check_index | ({INDEX_BITS{bank_check_valid[b]}} & bank_check_index[b]);
      finish_valid = finish_valid | bank_finish_valid[b];
      finish_index = finish_index | ({INDEX_BITS{bank_finish_valid[b]}} & bank_finish_index[b]);
      finish_retry = finish_retry | (bank_finish_valid[b] & bank_finish_retry[b]);
      decision = decision | ({$bits(decision_t){bank_decision[b].valid}} & bank_decision[b]);
    end
  end

  assign ce_event = |bank_status_ce;
  assign ue_event = |bank_status_ue;

  assign kill_valid = check_valid & check_kill;
  assign kill_index = check_index;
  assign kill_entry = check_held_entry;

  // ----------------------------------------------------------------------
  // Conflict buffer and acknowledgements
  // ----------------------------------------------------------------------
  logic                     reserve;
  logic [CB_INDEX_BITS-1:0] victim_entry;
  logic                     mesh_ack_valid;
  logic [11:0]              mesh_ack_data;
  logic                     d2d_ack_valid;
  logic [11:0]              d2d_ack_data;
  logic [1:0]               stray_events;
  logic                     late_valid;
  logic [62:0]              late_data;
  logic                     late_remote;
  logic                     late_accept;

  pf_ack_port u_mesh_ack (
    .clk          (clk),
    .rst_n        (rst_n),
    .open_next    (open_next),
    .rsp_in_valid (mesh_rsp_in_valid),
    .rsp_in_ready (mesh_rsp_in_ready),
    .rsp_in_data  (mesh_rsp_in_data[11:0]),
    .ack_valid    (mesh_ack_valid),
    .ack_data     (mesh_ack_data)
  );

  pf_ack_port u_d2d_ack (
    .clk          (clk),
    .rst_n        (rst_n),
    .open_next    (open_next),
    .rsp_in_valid (d2d_rsp_in_valid),
    .rsp_in_ready (d2d_rsp_in_ready),
    .rsp_in_data  (d2d_rsp_in_data[11:0]),
    .ack_valid    (d2d_ack_valid),
    .ack_data     (d2d_ack_data)
  );

  // A read holds two entries from its choice until its decision
  assign reserve = issue_valid & ~issue_request.op[1] & ~issue_malformed;

  pf_conflict_buffer u_conflict (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reserve          (reserve),
    .two_free         (two_free),
    .check_valid      (check_valid),
    .check_request    (check_request),
    .check_read       (check_read),
    .check_exempt     (check_exempt),
    .check_kill       (check_kill),
    .check_held_entry (check_held_entry),
    .check_entry      (check_entry),
    .check_held_mask  (check_held_mask),
    .decision         (decision),
    .victim_entry     (victim_entry),
    .mesh_ack_valid   (mesh_ack_valid),
    .mesh_ack_data    (mesh_ack_data),
    .d2d_ack_valid    (d2d_ack_valid),
    .d2d_ack_data     (d2d_ack_data),
    .stray_count      (stray_events),
    .late_valid       (late_valid),
    .late_data        (late_data),
    .late_remote      (late_remote),
    .late_accept      (late_accept),
    .released_late    (released),
    .freed            (freed)
  );

  // ----------------------------------------------------------------------
  // Output reservations
  // ----------------------------------------------------------------------
  // Every lookup between issue and decision holds one place in each output
  // queue, since its decision cannot wait. A queue holds its ring, its skid
  // register and its port register. With broadcast configured a read can
  // send a victim's probe and its own on one port, so every lookup then
  // holds two places in each probe queue.
  logic [3:0]               in_flight;
  logic [3:0]               in_flight_next;
  logic [4:0]               probe_places;
  logic [COUNT_BITS-1:0]    cmd_occupancy;
  logic [COUNT_BITS-1:0]    mesh_probe_occupancy;
  logic [COUNT_BITS-1:0]    d2d_probe_occupancy;
  logic [COUNT_BITS-1:0]    mesh_rsp_occupancy;
  logic [COUNT_BITS-1:0]    d2d_rsp_occupancy;

  assign in_flight_next = in_flight + 4'(issue_valid) - 4'(kill_valid) - 4'(decision.valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
      probe_places <= 5'd0;
    end else begin
      in_flight <= in_flight_next;
      probe_places <= broadcast ? {in_flight_next, 1'b0} : {1'b0, in_flight_next};
    end
  end

  function automatic logic room(logic [COUNT_BITS-1:0] occupancy, logic [4:0] places, logic [4:0] spare);
    return (5'(occupancy) + places + spare) <= 5'(OUT_RING);
  endfunction

  // Grants released by acknowledgements keep one place of their own
  assign outputs_free = room(cmd_occupancy, 5'(in_flight), 5'd0) &
                        room(mesh_probe_occupancy, probe_places, 5'd0) &
                        room(d2d_probe_occupancy, probe_places, 5'd0) &
                        room(mesh_rsp_occupancy, 5'(in_flight), 5'd1) &
                        room(d2d_rsp_occupancy, 5'(in_flight), 5'd1);

  // ----------------------------------------------------------------------
  // Output units
  // ----------------------------------------------------------------------
  pf_probe_gen #(
    .RING (OUT_RING)
  ) u_probe (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .decision         (decision),
    .victim_entry     (victim_entry),
    .mesh_probe_valid (mesh_probe_held),
    .mesh_probe_ready (mesh_probe_ready),
    .mesh_probe_data  (mesh_probe_data),
    .d2d_probe_valid  (d2d_probe_held),
    .d2d_probe_ready  (d2d_probe_ready),
    .d2d_probe_data   (d2d_probe_data),
    .mesh_occupancy   (mesh_probe_occupancy),
    .d2d_occupancy    (d2d_probe_occupancy)
  );

  pf_response_unit #(
    .RING (OUT_RING)
  ) u_response (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .decision           (decision),
    .late_valid         (late_valid),
    .late_data          (late_data),
    .late_remote        (late_remote),
    .late_accept        (late_accept),
    .in_flight          (in_flight),
    .mesh_rsp_out_valid (mesh_rsp_out_held),
    .mesh_rsp_out_ready (mesh_rsp_out_ready),
    .mesh_rsp_out_data  (mesh_rsp_out_data),
    .d2d_rsp_out_valid  (d2d_rsp_out_held),
    .d2d_rsp_out_ready  (d2d_rsp_out_ready),
    .d2d_rsp_out_data   (d2d_rsp_out_data),
    .mesh_occupancy     (mesh_rsp_occupancy),
    .d2d_occupancy      (d2d_rsp_occupancy)
  );

  pf_cmd_unit #(
    .RING (OUT_RING)
  ) u_command (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_valid       (decision.valid & (decision.cmd_valid | decision.victim_cmd_valid)),
    .write_set         (decision.request.addr[13:5]),
    .write_txn         (decision.request.txn),
    .write_first       (decision.victim_cmd_valid),
    .write_first_op    (decision.victim_cmd_memory ? CMD_MEMORY_WRITE : CMD_WRITE),
    .write_first_way   (decision.victim_cmd_way),
    .write_first_agent (decision.victim_cmd_agent),
    .write_first_tag   (decision.victim_tag),
    .write_second      (decision.cmd_valid),
    .write_op          (decision.cmd_op),
    .write_way         (decision.cmd_way),
    .write_agent       (decision.cmd_agent),
    .write_tag         (decision.request.addr[ADDR_BITS-1:14]),
    .write_victim      (decision.cmd_victim),
    .write_victim_tag  (decision.cmd_victim_tag),
    .bank_cmd_valid    (bank_cmd_held),
    .bank_cmd_ready    (bank_cmd_ready),
    .bank_cmd_data     (bank_cmd_data),
    .occupancy         (cmd_occupancy)
  );

  pf_status_unit u_status (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce_event     (ce_event),
    .ue_event     (ue_event),
    .stray_events (stray_events),
    .status_ce    (status_ce),
    .status_ue    (status_ue),
    .status_stray (status_stray)
  );

endmodule
