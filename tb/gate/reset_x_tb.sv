// ----------------------------------------------------------------------
// reset_x_tb.sv    Four-state reset check of a routed netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // Reset rules of a checked output
  typedef enum {CORE, AXI, KNOWN, INFO} rule_t;

  localparam real PERIOD_NS = 0.952;

  // The design runs unreset for a few cycles first, so that the reset
  // starts from the state that unknown inputs and memories leave.
  localparam int POWER_UP_CYCLES = 4;

`ifdef RESET_X_TOP
  // Core ports are low from the third edge after rst_n falls, behind the
  // two synchronizer stages. The AXI ports take up to seven, for the
  // synchronizer, the AXI reset register and the AXI clock's phase.
  localparam int CORE_QUIET_EDGES = 3;
  localparam int AXI_QUIET_EDGES  = 7;
`else
  // The slice gates its valids and readies with rst_n in the same cycle.
  localparam int CORE_QUIET_EDGES = 0;
  localparam int AXI_QUIET_EDGES  = 0;
`endif

  int reset_cycles  = 16;
  int window_cycles = 400;

  // ======================================================================
  // Clocks and resets
  // ======================================================================

  logic clk       = 1'b0;
  logic aclken    = 1'b0;
  logic rst_n     = 1'b1;
  logic rst_axi_n = 1'b1;

  int   cycle;
  int   fall_cycle;
  int   release_cycle;
  bit   powering_up;
  bit   in_reset;
  bit   released;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle++;

  // The die's clock controller raises aclken in every second cycle.
  always @(negedge clk)
    aclken <= ~aclken;

  // ======================================================================
  // Design
  // ======================================================================

  // Valids are low, readies high and every other input is 0.
`ifdef RESET_X_TOP
  pf_top dut (
    .clk                 (clk),
    .aclken              (aclken),
    .rst_n               (rst_n),
    .rst_axi_n           (rst_axi_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (20'd0),
    .scan_out            (),
    .irq_error           (),

    .mesh0_req_valid     (1'b0),
    .mesh0_req_ready     (),
    .mesh0_req_data      (96'd0),
    .mesh0_probe_valid   (),
    .mesh0_probe_ready   (1'b1),
    .mesh0_probe_data    (),
    .mesh0_rsp_in_valid  (1'b0),
    .mesh0_rsp_in_ready  (),
    .mesh0_rsp_in_data   (64'd0),
    .mesh0_rsp_out_valid (),
    .mesh0_rsp_out_ready (1'b1),
    .mesh0_rsp_out_data  (),
    .bank0_cmd_valid     (),
    .bank0_cmd_ready     (1'b1),
    .bank0_cmd_data      (),

    .mesh1_req_valid     (1'b0),
    .mesh1_req_ready     (),
    .mesh1_req_data      (96'd0),
    .mesh1_probe_valid   (),
    .mesh1_probe_ready   (1'b1),
    .mesh1_probe_data    (),
    .mesh1_rsp_in_valid  (1'b0),
    .mesh1_rsp_in_ready  (),
    .mesh1_rsp_in_data   (64'd0),
    .mesh1_rsp_out_valid (),
    .mesh1_rsp_out_ready (1'b1),
    .mesh1_rsp_out_data  (),
    .bank1_cmd_valid     (),
    .bank1_cmd_ready     (1'b1),
    .bank1_cmd_data      (),

    .mesh2_req_valid     (1'b0),
    .mesh2_req_ready     (),
    .mesh2_req_data      (96'd0),
    .mesh2_probe_valid   (),
    .mesh2_probe_ready   (1'b1),
    .mesh2_probe_data    (),
    .mesh2_rsp_in_valid  (1'b0),
    .mesh2_rsp_in_ready  (),
    .mesh2_rsp_in_data   (64'd0),
    .mesh2_rsp_out_valid (),
    .mesh2_rsp_out_ready (1'b1),
    .mesh2_rsp_out_data  (),
    .bank2_cmd_valid     (),
    .bank2_cmd_ready     (1'b1),
    .bank2_cmd_data      (),

    .mesh3_req_valid     (1'b0),
    .mesh3_req_ready     (),
    .mesh3_req_data      (96'd0),
    .mesh3_probe_valid   (),
    .mesh3_probe_ready   (1'b1),
    .mesh3_probe_data    (),
    .mesh3_rsp_in_valid  (1'b0),
    .mesh3_rsp_in_ready  (),
    .mesh3_rsp_in_data   (64'd0),
    .mesh3_rsp_out_valid (),
    .mesh3_rsp_out_ready (1'b1),
    .mesh3_rsp_out_data  (),
    .bank3_cmd_valid     (),
    .bank3_cmd_ready     (1'b1),
    .bank3_cmd_data      (),

    .axi_awvalid         (1'b0),
    .axi_awready         (),
    .axi_awaddr          (12'd0),
    .axi_wvalid          (1'b0),
    .axi_wready          (),
    .axi_wdata           (32'd0),
    .axi_wstrb           (4'd0),
    .axi_bvalid          (),
    .axi_bready          (1'b1),
    .axi_bresp           (),
    .axi_arvalid         (1'b0),
    .axi_arready         (),
    .axi_araddr          (12'd0),
    .axi_rvalid          (),
    .axi_rready          (1'b1),
    .axi_rdata           (),
    .axi_rresp           ()
  );
`else
  pf_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (),

    .mesh_req_valid     (1'b0),
    .mesh_req_ready     (),
    .mesh_req_data      (96'd0),
    .mesh_probe_valid   (),
    .mesh_probe_ready   (1'b1),
    .mesh_probe_data    (),
    .mesh_rsp_in_valid  (1'b0),
    .mesh_rsp_in_ready  (),
    .mesh_rsp_in_data   (64'd0),
    .mesh_rsp_out_valid (),
    .mesh_rsp_out_ready (1'b1),
    .mesh_rsp_out_data  (),

    .d2d_req_valid      (1'b0),
    .d2d_req_ready      (),
    .d2d_req_data       (96'd0),
    .d2d_probe_valid    (),
    .d2d_probe_ready    (1'b1),
    .d2d_probe_data     (),
    .d2d_rsp_in_valid   (1'b0),
    .d2d_rsp_in_ready   (),
    .d2d_rsp_in_data    (64'd0),
    .d2d_rsp_out_valid  (),
    .d2d_rsp_out_ready  (1'b1),
    .d2d_rsp_out_data   (),

    .bank_cmd_valid     (),
    .bank_cmd_ready     (1'b1),
    .bank_cmd_data      (),

    .config_broadcast   (1'b0),
    .status_ready       (),
    .status_ce          (),
    .status_ue          (),
    .status_stray       ()
  );
`endif

  // ======================================================================
  // Checks
  // ======================================================================

  int    listed [4];
  int    faults;
  int    unknown_samples [string];
  int    first_unknown [string];
  int    first_high [string];
  bit    high_in_reset [string];
  bit    unknown_at_power_up [string];
  string last_value [string];
  rule_t rule_of [string];

  function automatic int quiet_edges(rule_t rule);
    return (rule == AXI) ? AXI_QUIET_EDGES : CORE_QUIET_EDGES;
  endfunction

  function automatic void fault(string message);
    faults++;
    $error("%s", message);
  endfunction

  // One output at one sample, or its line of the port list
  function automatic void check_port(bit listing, string name, rule_t rule, bit unknown, bit low,
                                     string value);
    if (listing) begin
      listed[int'(rule)]++;
      rule_of[name] = rule;
      $display("port: %s %s", name, rule.name());
      return;
    end

    last_value[name] = value;
    if (rule == INFO)
      return;

    if (powering_up) begin
      if (unknown)
        unknown_at_power_up[name] = 1'b1;
      return;
    end

    // Low in its own reset
    if (in_reset && rule != KNOWN && cycle - fall_cycle >= quiet_edges(rule) && !low &&
        !high_in_reset.exists(name)) begin
      high_in_reset[name] = 1'b1;
      fault($sformatf("%s is %s at %0t, edge %0d after the reset fell", name, value, $realtime,
                      cycle - fall_cycle));
    end

    // Known from the last cycle of the reset on
    if (unknown && cycle >= release_cycle - 1 && (in_reset || released)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name]   = cycle - release_cycle;
        if (in_reset)
          fault($sformatf("%s is %s at %0t, in the last cycle of the reset", name, value, $realtime));
        else
          fault($sformatf("%s is %s at %0t, cycle %0d after the reset rose", name, value, $realtime,
                          cycle - release_cycle));
      end
      unknown_samples[name]++;
    end

    if (released && !unknown && !low && !first_high.exists(name))
      first_high[name] = cycle - release_cycle;
  endfunction

  `define RESET_X_PORT(NAME, SIGNAL, RULE) \
    check_port(listing, NAME, RULE, $isunknown(SIGNAL), (SIGNAL) === '0, $sformatf("%b", SIGNAL));

  // The port list is written from the netlist by the make rule.
  function automatic void visit_ports(bit listing);
    `include "reset_x_ports.svh"
  endfunction

  // Samples a quarter period before each rising edge, since inputs
  // change on the falling edge.
  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    visit_ports(1'b0);
  end

  // ======================================================================
  // Sequence
  // ======================================================================

  initial begin
    int checked;

    $timeformat(-12, 0, " ps", 0);
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));

    visit_ports(1'b1);
    checked = listed[int'(CORE)] + listed[int'(AXI)] + listed[int'(KNOWN)];
    if (checked == 0)
      $fatal(1, "no output to check");

    // Power-up, then both resets together
    powering_up = 1'b1;
    repeat (POWER_UP_CYCLES) @(negedge clk);
    powering_up = 1'b0;
    if (reset_cycles > 0) begin
      rst_n     = 1'b0;
      rst_axi_n = 1'b0;
    end
    fall_cycle    = cycle;
    release_cycle = cycle + reset_cycles;
    in_reset      = (reset_cycles > 0);

    repeat (reset_cycles) @(negedge clk);
    rst_n     = 1'b1;
    rst_axi_n = 1'b1;
    in_reset  = 1'b0;
    released  = 1'b1;

    repeat (window_cycles) @(negedge clk);
    #(PERIOD_NS / 2.0);

    // The window must reach the opening of the request ports.
    foreach (rule_of[name]) begin
      if (rule_of[name] == INFO) begin
        $display("not checked: %s is %s at the end", name, last_value[name]);
      end else if (name.len() > 9 && name.substr(name.len() - 9, name.len() - 1) == "req_ready") begin
        if (!first_high.exists(name))
          fault($sformatf("%s never high in the %0d cycles after the reset", name, window_cycles));
        else
          $display("open: %s rose in cycle %0d after the reset", name, first_high[name]);
      end
    end

    $display("power-up: %0d of %0d checked outputs unknown before the reset", unknown_at_power_up.num(),
             checked);
    foreach (unknown_samples[name])
      $display("unknown: %s from cycle %0d after the reset rose, samples %0d", name,
               first_unknown[name], unknown_samples[name]);

    $display("checked: %0d outputs (%0d core, %0d AXI, %0d known after reset), %0d-cycle reset, %0d cycles after it",
             checked, listed[int'(CORE)], listed[int'(AXI)], listed[int'(KNOWN)], reset_cycles,
             window_cycles);
    if (faults == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL (faults: %0d)", faults);
    $finish;
  end

endmodule
