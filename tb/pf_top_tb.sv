// ----------------------------------------------------------------------
// pf_top_tb.sv    Self-checking testbench of the integrated filter
// ----------------------------------------------------------------------

module pf_top_tb;

  import top_bench_pkg::*;
  import top_scoreboard_pkg::*;
  import top_traffic_pkg::*;

  // ======================================================================
  // Clocks
  // ======================================================================

  real  period_ns  = 0.952;
  logic clk        = 1'b0;
  logic aclken     = 1'b0;
  logic axi_enable = 1'b0;
  logic axi_gate   = 1'b0;
  logic axi_clk;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  // The die's clock controller raises aclken in every second cycle. The AXI clock rises
  // on the clk edge after the one that samples aclken high.
  always @(posedge clk) begin
    aclken     <= ~aclken;
    axi_enable <= aclken;
  end

  always @(clk or axi_enable)
    if (!clk)
      axi_gate = axi_enable;

  assign axi_clk = clk & axi_gate;

  // ======================================================================
  // Design
  // ======================================================================

  logic        rst_n     = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in   = '0;
  logic [19:0] scan_out;
  logic        irq_error;

  logic        req_valid[4],  req_ready[4];
  logic [95:0] req_data[4];
  logic        probe_valid[4], probe_ready[4];
  logic [95:0] probe_data[4];
  logic        rsp_in_valid[4], rsp_in_ready[4];
  logic [63:0] rsp_in_data[4];
  logic        rsp_out_valid[4], rsp_out_ready[4];
  logic [63:0] rsp_out_data[4];
  logic        bank_valid[4], bank_ready[4];
  logic [31:0] bank_data[4];

  logic        awvalid, awready, wvalid, wready, bvalid, bready;
  logic        arvalid, arready, rvalid, rready;
  logic [11:0] awaddr, araddr;
  logic [31:0] wdata, rdata;
  logic [3:0]  wstrb;
  logic [1:0]  bresp, rresp;

  pf_top dut (
    .clk                 (clk),
    .aclken              (aclken),
    .rst_n               (rst_n),
    .rst_axi_n           (rst_axi_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .irq_error           (irq_error),

    .mesh0_req_valid     (req_valid[0]),
    .mesh0_req_ready     (req_ready[0]),
    .mesh0_req_data      (req_data[0]),
    .mesh0_probe_valid   (probe_valid[0]),
    .mesh0_probe_ready   (probe_ready[0]),
    .mesh0_probe_data    (probe_data[0]),
    .mesh0_rsp_in_valid  (rsp_in_valid[0]),
    .mesh0_rsp_in_ready  (rsp_in_ready[0]),
    .mesh0_rsp_in_data   (rsp_in_data[0]),
    .mesh0_rsp_out_valid (rsp_out_valid[0]),
    .mesh0_rsp_out_ready (rsp_out_ready[0]),
    .mesh0_rsp_out_data  (rsp_out_data[0]),
    .bank0_cmd_valid     (bank_valid[0]),
    .bank0_cmd_ready     (bank_ready[0]),
    .bank0_cmd_data      (bank_data[0]),

    .mesh1_req_valid     (req_valid[1]),
    .mesh1_req_ready     (req_ready[1]),
    .mesh1_req_data      (req_data[1]),
    .mesh1_probe_valid   (probe_valid[1]),
    .mesh1_probe_ready   (probe_ready[1]),
    .mesh1_probe_data    (probe_data[1]),
    .mesh1_rsp_in_valid  (rsp_in_valid[1]),
    .mesh1_rsp_in_ready  (rsp_in_ready[1]),
    .mesh1_rsp_in_data   (rsp_in_data[1]),
    .mesh1_rsp_out_valid (rsp_out_valid[1]),
    .mesh1_rsp_out_ready (rsp_out_ready[1]),
    .mesh1_rsp_out_data  (rsp_out_data[1]),
    .bank1_cmd_valid     (bank_valid[1]),
    .bank1_cmd_ready     (bank_ready[1]),
    .bank1_cmd_data      (bank_data[1]),

    .mesh2_req_valid     (req_valid[2]),
    .mesh2_req_ready     (req_ready[2]),
    .mesh2_req_data      (req_data[2]),
    .mesh2_probe_valid   (probe_valid[2]),
    .mesh2_probe_ready   (probe_ready[2]),
    .mesh2_probe_data    (probe_data[2]),
    .mesh2_rsp_in_valid  (rsp_in_valid[2]),
    .mesh2_rsp_in_ready  (rsp_in_ready[2]),
    .mesh2_rsp_in_data   (rsp_in_data[2]),
    .mesh2_rsp_out_valid (rsp_out_valid[2]),
    .mesh2_rsp_out_ready (rsp_out_ready[2]),
    .mesh2_rsp_out_data  (rsp_out_data[2]),
    .bank2_cmd_valid     (bank_valid[2]),
    .bank2_cmd_ready     (bank_ready[2]),
    .bank2_cmd_data      (bank_data[2]),

    .mesh3_req_valid     (req_valid[3]),
    .mesh3_req_ready     (req_ready[3]),
    .mesh3_req_data      (req_data[3]),
    .mesh3_probe_valid   (probe_valid[3]),
    .mesh3_probe_ready   (probe_ready[3]),
    .mesh3_probe_data    (probe_data[3]),
    .mesh3_rsp_in_valid  (rsp_in_valid[3]),
    .mesh3_rsp_in_ready  (rsp_in_ready[3]),
    .mesh3_rsp_in_data   (rsp_in_data[3]),
    .mesh3_rsp_out_valid (rsp_out_valid[3]),
    .mesh3_rsp_out_ready (rsp_out_ready[3]),
    .mesh3_rsp_out_data  (rsp_out_data[3]),
    .bank3_cmd_valid     (bank_valid[3]),
    .bank3_cmd_ready     (bank_ready[3]),
    .bank3_cmd_data      (bank_data[3]),

    .axi_awvalid         (awvalid),
    .axi_awready         (awready),
    .axi_awaddr          (awaddr),
    .axi_wvalid          (wvalid),
    .axi_wready          (wready),
    .axi_wdata           (wdata),
    .axi_wstrb           (wstrb),
    .axi_bvalid          (bvalid),
    .axi_bready          (bready),
    .axi_bresp           (bresp),
    .axi_arvalid         (arvalid),
    .axi_arready         (arready),
    .axi_araddr          (araddr),
    .axi_rvalid          (rvalid),
    .axi_rready          (rready),
    .axi_rdata           (rdata),
    .axi_rresp           (rresp)
  );

  // ======================================================================
  // Bench agents
  // ======================================================================

  for (genvar s = 0; s < 4; s++) begin : g_port
    top_mesh_port #(.SLICE(s)) u_port (
      .clk           (clk),
      .req_valid     (req_valid[s]),
      .req_ready     (req_ready[s]),
      .req_data      (req_data[s]),
      .probe_valid   (probe_valid[s]),
      .probe_ready   (probe_ready[s]),
      .probe_data    (probe_data[s]),
      .rsp_in_valid  (rsp_in_valid[s]),
      .rsp_in_ready  (rsp_in_ready[s]),
      .rsp_in_data   (rsp_in_data[s]),
      .rsp_out_valid (rsp_out_valid[s]),
      .rsp_out_ready (rsp_out_ready[s]),
      .rsp_out_data  (rsp_out_data[s]),
      .bank_valid    (bank_valid[s]),
      .bank_ready    (bank_ready[s]),
      .bank_data     (bank_data[s])
    );
  end

  top_link_partner u_partner (
    .clk       (clk),
    .test_mode (test_mode)
  );

  top_axi_master u_axi (
    .clk        (clk),
    .axi_clk    (axi_clk),
    .axi_enable (axi_enable),
    .rst_axi_n  (rst_axi_n),
    .test_mode  (test_mode),
    .awvalid    (awvalid),
    .awready    (awready),
    .awaddr     (awaddr),
    .wvalid     (wvalid),
    .wready     (wready),
    .wdata      (wdata),
    .wstrb      (wstrb),
    .bvalid     (bvalid),
    .bready     (bready),
    .bresp      (bresp),
    .arvalid    (arvalid),
    .arready    (arready),
    .araddr     (araddr),
    .rvalid     (rvalid),
    .rready     (rready),
    .rdata      (rdata),
    .rresp      (rresp)
  );

  // Agents and deferred arrivals
  // The agents share the random generator and the transaction numbers, so one process
  // runs them in a fixed order after the bench top has acted on the falling edge, and
  // every simulator gives the same traffic. The scoreboard's deferred arrivals come last.
  always @(negedge clk) begin
    #(period_ns / 8.0);
    g_port[0].u_port.cycle_step();
    g_port[1].u_port.cycle_step();
    g_port[2].u_port.cycle_step();
    g_port[3].u_port.cycle_step();
    u_partner.cycle_step();
    board.tick();
  end

  // ======================================================================
  // Helpers
  // ======================================================================

  function automatic void send_slice_stray(int slice, bit [5:0] entry, int delay);
    case (slice)
      0: g_port[0].u_port.send_stray(entry, delay);
      1: g_port[1].u_port.send_stray(entry, delay);
      2: g_port[2].u_port.send_stray(entry, delay);
      default: g_port[3].u_port.send_stray(entry, delay);
    endcase
  endfunction

  function automatic int held_answers(int slice, bit [1:0] kind, bit [41:0] addr);
    case (slice)
      0: return g_port[0].u_port.count_held(kind, addr);
      1: return g_port[1].u_port.count_held(kind, addr);
      2: return g_port[2].u_port.count_held(kind, addr);
      default: return g_port[3].u_port.count_held(kind, addr);
    endcase
  endfunction

  function automatic int release_answers(int slice, bit [1:0] kind, bit [41:0] addr);
    case (slice)
      0: return g_port[0].u_port.release_answers(kind, addr);
      1: return g_port[1].u_port.release_answers(kind, addr);
      2: return g_port[2].u_port.release_answers(kind, addr);
      default: return g_port[3].u_port.release_answers(kind, addr);
    endcase
  endfunction

  function automatic void release_all_answers(int slice);
    case (slice)
      0: g_port[0].u_port.release_all_answers();
      1: g_port[1].u_port.release_all_answers();
      2: g_port[2].u_port.release_all_answers();
      default: g_port[3].u_port.release_all_answers();
    endcase
  endfunction

  function automatic int port_acks_pending();
    return g_port[0].u_port.acks.size() + g_port[1].u_port.acks.size() +
           g_port[2].u_port.acks.size() + g_port[3].u_port.acks.size();
  endfunction

  function automatic bit port_requests_pending();
    bit busy = 1'b0;
    foreach (mesh_directed[s])
      busy |= mesh_directed[s].size() > 0;
    busy |= g_port[0].u_port.has_pending();
    busy |= g_port[1].u_port.has_pending();
    busy |= g_port[2].u_port.has_pending();
    busy |= g_port[3].u_port.has_pending();
    busy |= remote_directed.size() > 0;
    return busy;
  endfunction

  function automatic void flush_ports();
    g_port[0].u_port.flush();
    g_port[1].u_port.flush();
    g_port[2].u_port.flush();
    g_port[3].u_port.flush();
  endfunction

  task automatic step(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic void traffic_off();
    foreach (mesh_load[s])
      mesh_load[s] = 0;
    remote_load = 0;
  endfunction

  function automatic void traffic_on(int mesh_percent, int remote_percent);
    foreach (mesh_load[s])
      mesh_load[s] = mesh_percent;
    remote_load = remote_percent;
  endfunction

  // Wait until every request is finished and every message has gone.
  task automatic wait_idle(int limit, string where);
    longint start = cycle;
    while (!board.idle() || board.outstanding() > 0 || port_acks_pending() > 0 ||
           port_requests_pending() || u_partner.pending_messages() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: not idle after %0d cycles, %0d requests open", where, limit,
                       board.outstanding()));
        board.report_outstanding();
        return;
      end
      step(1);
    end
    step(24);
  endtask

  // ======================================================================
  // Register access
  // ======================================================================

  function automatic int lag();
    return below(3);
  endfunction

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    axi_result_t r;
    u_axi.read(addr, lag(), lag(), r);
    if (!r.done)
      fail($sformatf("AXI read %h did not finish", addr));
    data = r.data;
    resp = r.resp;
  endtask

  task automatic expect_read(bit [11:0] addr, bit [31:0] expected, string name);
    bit [31:0] data;
    bit [1:0]  resp;
    reg_read(addr, data, resp);
    check(resp === RESP_OKAY, $sformatf("read of %s answered %0d", name, resp));
    check(data === expected, $sformatf("read of %s: expected %h, seen %h", name, expected,
                                       data));
  endtask

  task automatic expect_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb,
                              bit [1:0] expected_resp, string name);
    axi_result_t r;
    u_axi.write(addr, data, strb, lag(), lag(), lag(), r);
    if (!r.done)
      fail($sformatf("AXI write %h did not finish", addr));
    check(r.resp === expected_resp, $sformatf("write of %s answered %0d, expected %0d", name,
                                              r.resp, expected_resp));
  endtask

  task automatic write_control(bit [1:0] value);
    expect_write(REG_CONTROL, {30'h0, value}, 4'hf, RESP_OKAY, "CONTROL");
    board.registers.control = value;
    board.set_broadcast(value[0]);
  endtask

  function automatic bit [31:0] status_expected();
    return {27'h0, u_partner.link_up && u_partner.granted[0] + u_partner.granted[1] > 0,
            4'hf};
  endfunction

  // Every register against the model, which clears its clear-on-read counts too
  task automatic check_registers(string where);
    bit [31:0] data;
    bit [1:0]  resp;
    expect_read(REG_ID, ID_VALUE, {where, " ID"});
    expect_read(REG_CONTROL, {30'h0, board.registers.control}, {where, " CONTROL"});
    expect_read(REG_STATUS, status_expected(), {where, " STATUS"});
    reg_read(REG_ERROR, data, resp);
    check(resp === RESP_OKAY && board.registers.error_matches(data),
          $sformatf("%s ERROR: expected %h, seen %h (resp %0d)", where, board.registers.error,
                    data, resp));
    for (int s = 0; s < 4; s++) begin
      reg_read(slice_errors_address(s), data, resp);
      check(resp === RESP_OKAY && board.registers.slice_errors_match(s, data),
            $sformatf("%s SLICE_ERRORS_%0d: expected %0d uncorrectable and %0d to %0d correctable, seen %h",
                      where, s, board.registers.uncorrectable[s],
                      board.registers.correctable_min[s], board.registers.correctable_max[s],
                      data));
      board.registers.correctable_min[s] = 0;
      board.registers.correctable_max[s] = 0;
      board.registers.uncorrectable[s]   = 0;
    end
    expect_read(REG_STRAY, board.registers.stray(), {where, " STRAY"});
    board.registers.slice_stray = 0;
    board.registers.top_stray   = 0;
    check(irq_error === board.registers.irq(),
          $sformatf("%s: irq_error %b, expected %b", where, irq_error, board.registers.irq()));
  endtask

  // ======================================================================
  // Resets
  // ======================================================================

  // Both resets are low from power-up.
  longint core_fall = 0;
  longint core_rise = -1000;
  longint axi_fall  = 0;
  longint axi_rise  = -1000;
  longint ready_cycle;
  bit     reset_acted;
  int     core_resets;

  // Readies and valids of the core ports, sampled between edges.
  function automatic bit core_ports_quiet(output string which);
    for (int s = 0; s < 4; s++) begin
      if (req_ready[s] !== 1'b0) begin
        which = $sformatf("mesh%0d_req_ready (%b)", s, req_ready[s]);
        return 0;
      end
      if (rsp_in_ready[s] !== 1'b0) begin
        which = $sformatf("mesh%0d_rsp_in_ready (%b)", s, rsp_in_ready[s]);
        return 0;
      end
      if (probe_valid[s] !== 1'b0) begin
        which = $sformatf("mesh%0d_probe_valid (%b)", s, probe_valid[s]);
        return 0;
      end
      if (rsp_out_valid[s] !== 1'b0) begin
        which = $sformatf("mesh%0d_rsp_out_valid (%b)", s, rsp_out_valid[s]);
        return 0;
      end
      if (bank_valid[s] !== 1'b0) begin
        which = $sformatf("bank%0d_cmd_valid (%b)", s, bank_valid[s]);
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit all_ready();
    for (int s = 0; s < 4; s++)
      if (req_ready[s] !== 1'b1 || rsp_in_ready[s] !== 1'b1)
        return 0;
    return 1;
  endfunction

  // rst_n changes between edges, the two synchronizer stages take the next two edges,
  // and the ports are low on the edge after that.
  localparam int CORE_QUIET_EDGE = 3;

  // The PHY's reset is registered once more than the core's, so the PHY can still take a
  // receive credit on the quiet edge that the top registered before its reset acted.
  localparam int CREDIT_QUIET_EDGE = CORE_QUIET_EDGE + 1;

  // Lower rst_n between edges. The requests stay valid past the edge at which the
  // ports must be quiet, and the partner sees the link drop only once the PHY has
  // gone into reset.
  task automatic core_reset_start();
    @(negedge clk);
    rst_n       = 1'b0;
    core_fall   = cycle;
    core_quiet  = 1'b1;
    link_down   = 1'b1;
    core_resets++;
    u_partner.core_reset_fell(core_fall + CREDIT_QUIET_EDGE);
    step(3);
    u_partner.drop_link();
    step(1);
    board.core_reset();
    flush_ports();
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n      = 1'b1;
    core_rise  = cycle;
    core_quiet = 1'b0;
    link_down  = 1'b0;
  endtask

  // Shortest resets (interface specification, section 7.4). A reset held between edges
  // reaches every synchronizer as exactly its width. In the die a reset of the minimum
  // width can be sampled one edge late, and rst_axi_n can reach its synchronizer up to
  // a period late against the AXI master, so the bench also runs the shortest reset
  // that the logic can then see.
  localparam int RESET_MIN_CYCLES = 5;
  localparam int CORE_RESET_SEEN  = RESET_MIN_CYCLES - 1;
  localparam int AXI_RESET_SEEN   = RESET_MIN_CYCLES - 2;

  // rst_n low for exactly a number of cycles, at least CORE_QUIET_EDGE. The bench drops
  // its view of the link and the traffic at the edge the ports go quiet.
  task automatic core_reset_cycles(int width);
    @(negedge clk);
    rst_n      = 1'b0;
    core_fall  = cycle;
    core_quiet = 1'b1;
    link_down  = 1'b1;
    core_resets++;
    u_partner.core_reset_fell(core_fall + CREDIT_QUIET_EDGE);
    step(CORE_QUIET_EDGE);
    u_partner.drop_link();
    board.core_reset();
    flush_ports();
    step(width - CORE_QUIET_EDGE);
    rst_n      = 1'b1;
    core_rise  = cycle;
    core_quiet = 1'b0;
    link_down  = 1'b0;
  endtask

  // Wait for the readies after a core reset: clearing takes 256 cycles.
  task automatic wait_ready(string where);
    longint start = cycle;
    while (!all_ready()) begin
      if (cycle - start > 400) begin
        fail($sformatf("%s: readies not up %0d cycles after the reset", where, cycle - start));
        return;
      end
      step(1);
    end
    ready_cycle = cycle;
    note($sformatf("%s: readies up %0d cycles after rst_n rose", where, cycle - core_rise));
  endtask

  task automatic wait_link(string where);
    longint start = cycle;
    while (!(u_partner.link_up && u_partner.granted[0] > 0 && u_partner.granted[1] > 0)) begin
      if (cycle - start > 200) begin
        fail($sformatf("%s: link not up %0d cycles after the readies", where, cycle - start));
        return;
      end
      step(1);
    end
  endtask

  // Core reset checks, every cycle
  longint quiet_edge;

  always @(negedge clk) begin : reset_checks
    string which;
    if (rst_n === 1'b0 && cycle > core_fall && quiet_edge <= core_fall &&
        core_ports_quiet(which)) begin
      quiet_edge = cycle + 1;
      note($sformatf("core ports quiet from edge %0d after rst_n fell", quiet_edge - core_fall));
    end
    if (rst_n === 1'b0 && cycle + 1 - core_fall >= CORE_QUIET_EDGE) begin
      reset_acted = 1'b1;
      if (!core_ports_quiet(which))
        fail($sformatf("%s not low %0d edges after rst_n fell", which, cycle + 1 - core_fall));
      if (cycle + 1 - core_fall >= CORE_QUIET_EDGE + 2 &&
          (awready === 1'b1 || arready === 1'b1 || wready === 1'b1))
        fail("AXI interface accepting during the core reset");
    end
    if (rst_n === 1'b1 && core_rise > 0 && cycle + 1 - core_fall >= CORE_QUIET_EDGE &&
        cycle - core_rise < 256 && !core_ports_quiet(which))
      fail($sformatf("%s not low %0d cycles after rst_n rose, before the arrays are clear", which,
                     cycle - core_rise));
    if (reset_acted && rst_n === 1'b1 && $isunknown(irq_error))
      fail("irq_error is unknown");
  end

  // AXI reset checks, every cycle. The specification gives no edge for the AXI reset,
  // so the bound allows the two synchronizer stages, the AXI phase and one AXI-clock
  // reset register. A reset shorter than the bound has risen again by then, and its
  // interface must still be quiet at that edge.
  localparam int AXI_RESET_EDGES = 7;
  longint axi_quiet_edge;

  always @(negedge clk) begin : axi_reset_checks
    bit quiet;
    quiet = {awready, wready, bvalid, arready, rvalid} === 5'b0;
    if (cycle > axi_fall && axi_quiet_edge <= axi_fall && quiet &&
        (rst_axi_n === 1'b0 || cycle + 1 - axi_fall <= AXI_RESET_EDGES)) begin
      axi_quiet_edge = cycle + 1;
      note($sformatf("AXI ports quiet from edge %0d after rst_axi_n fell",
                     axi_quiet_edge - axi_fall));
    end
    if ((rst_axi_n === 1'b0 || cycle + 1 - axi_fall == AXI_RESET_EDGES) &&
        cycle + 1 - axi_fall >= AXI_RESET_EDGES && !quiet)
      fail($sformatf("AXI ready or valid high %0d edges after rst_axi_n fell",
                     cycle + 1 - axi_fall));
  end

  task automatic axi_reset_start();
    @(negedge clk);
    rst_axi_n = 1'b0;
    axi_fall  = cycle;
  endtask

  task automatic axi_reset_end();
    @(negedge clk);
    rst_axi_n = 1'b1;
    axi_rise  = cycle;
  endtask

  // ======================================================================
  // Start-up
  // ======================================================================

  task automatic start_up();
    core_quiet = 1'b1;
    link_down  = 1'b1;
    core_fall  = 0;
    u_partner.core_reset_fell(core_fall + CREDIT_QUIET_EDGE);
    step(6);
    axi_reset_end();
    step(3);
    core_reset_end();
    wait_ready("start-up");
    wait_link("start-up");
    step(4);
  endtask

  // ======================================================================
  // Run: registers
  // ======================================================================

  task automatic run_registers();
    bit [31:0] data;
    bit [1:0]  resp;
    bit [11:0] unmapped[6] = '{12'h024, 12'h028, 12'h03c, 12'h100, 12'h800, 12'hffc};
    int        total;
    int        expected_total;

    // Reset values
    check_registers("after reset");

    // CONTROL and its byte strobes
    expect_write(REG_CONTROL, 32'hffff_ffff, 4'hf, RESP_OKAY, "CONTROL");
    expect_read(REG_CONTROL, 32'h3, "CONTROL, all ones written");
    expect_write(REG_CONTROL, 32'h0, 4'h0, RESP_OKAY, "CONTROL, no strobe");
    expect_read(REG_CONTROL, 32'h3, "CONTROL after a write with no strobe");
    expect_write(REG_CONTROL, 32'h0, 4'he, RESP_OKAY, "CONTROL, upper strobes");
    expect_read(REG_CONTROL, 32'h3, "CONTROL after a write to the upper bytes");
    expect_write(REG_CONTROL, 32'h0000_0002, 4'h1, RESP_OKAY, "CONTROL, byte 0");
    expect_read(REG_CONTROL, 32'h2, "CONTROL after a byte-0 write");
    board.registers.control = 2'b10;

    // Read-only registers keep their value
    expect_write(REG_ID, 32'h0, 4'hf, RESP_OKAY, "ID");
    expect_write(REG_STATUS, 32'h0, 4'hf, RESP_OKAY, "STATUS");
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_STATUS, status_expected(), "STATUS after a write");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, resp);
      check(resp === RESP_SLVERR, $sformatf("read of unmapped %h answered %0d", unmapped[i],
                                            resp));
      check(data === 32'h0, $sformatf("read of unmapped %h returned %h", unmapped[i], data));
      expect_write(unmapped[i], 32'hffff_ffff, 4'hf, RESP_SLVERR,
                   $sformatf("unmapped %h", unmapped[i]));
    end
    check_registers("after unmapped accesses");

    // Broadcast setting reaches every slice
    write_control(2'b11);
    step(8);
    for (int s = 0; s < 4; s++) begin
      void'(mesh_request(s, line_address(28'h00d_0000 + 28'(s), 9'd400 + 9'(s), s),
                         (s % 2) ? OP_READ_UNIQUE : OP_READ_SHARED, s + 1));
      void'(remote_request(line_address(28'h00d_0100 + 28'(s), 9'd410 + 9'(s), s),
                           OP_READ_SHARED, s));
    end
    wait_idle(2000, "broadcast");
    write_control(2'b10);

    // Slice strays from all four slices in one cycle add up
    for (int s = 0; s < 4; s++)
      send_slice_stray(s, 6'd63 - 6'(s), 4);
    step(40);
    expect_read(REG_STRAY, 32'h0000_0004, "STRAY after four slice strays in one cycle");
    board.registers.slice_stray = 0;
    expect_read(REG_STRAY, 32'h0, "STRAY after it was read");

    // A stray at the top sets ERROR bit 8 and raises the interrupt
    u_partner.send_top_stray(8'd200, 0);
    step(40);
    check(irq_error === 1'b1, "irq_error low with ERROR bit 8 set and the interrupt enabled");
    expect_write(REG_ERROR, 32'h0, 4'hf, RESP_OKAY, "ERROR with no bit");
    expect_read(REG_ERROR, 32'h100, "ERROR after writing 0");
    write_control(2'b00);
    step(4);
    check(irq_error === 1'b0, "irq_error high with the interrupt disabled");
    write_control(2'b10);
    step(4);
    check_registers("after a top stray");
    expect_write(REG_ERROR, 32'h100, 4'h2, RESP_OKAY, "ERROR bit 8");
    board.registers.error[8] = 1'b0;
    step(4);
    check_registers("after clearing ERROR");

    // One clear per read: strays around a read of STRAY are counted exactly once
    total = 0;
    expected_total = 0;
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          reg_read(REG_STRAY, data, resp);
          check(resp === RESP_OKAY, "read of STRAY in the sweep not OKAY");
          total += data[15:0];
        end
        begin
          send_slice_stray(offset % 4, 6'd60, offset);
          expected_total++;
        end
      join
      step(30);
    end
    reg_read(REG_STRAY, data, resp);
    total += data[15:0];
    check(total == expected_total,
          $sformatf("STRAY reads around %0d strays added up to %0d", expected_total, total));
    board.registers.slice_stray = 0;

    // Set wins over clear: a stray at the top swept across a write clearing ERROR bit 8
    sweep_error_clear();

    check_registers("at the end");
  endtask

  // The interrupt shows the bit in every cycle. Per offset: bit cleared and stays low
  // (stray before the clear), never low (same cycle), or low for n cycles (after it).
  task automatic sweep_error_clear();
    int     outcome[$];
    string  line;
    int     same_cycle = -1;
    int     shape;

    write_control(2'b10);
    for (int offset = 0; offset < 20; offset++) begin
      int low_cycles;
      int first_low;
      bit high_again;

      u_partner.send_top_stray(8'd201, 0);
      step(40);
      check(irq_error === 1'b1, "irq_error not high before the clear sweep step");

      low_cycles = 0;
      first_low  = -1;
      high_again = 1'b0;
      // Every step starts at the same AXI phase, and its stray leaves one cycle later.
      u_axi.to_sample_point();
      fork
        begin
          axi_result_t r;
          step(6);
          u_axi.write(REG_ERROR, 32'h100, 4'hf, 0, 0, 0, r);
          check(r.done && r.resp === RESP_OKAY, "write clearing ERROR not OKAY");
        end
        begin
          step(offset);
          #(period_ns / 4.0);
          u_partner.send_top_stray(8'd202, 0);
        end
        begin
          for (int i = 0; i < 60; i++) begin
            @(negedge clk);
            if (irq_error !== 1'b1) begin
              low_cycles++;
              if (first_low < 0)
                first_low = i;
            end else if (low_cycles > 0) begin
              high_again = 1'b1;
            end
          end
        end
      join
      if (low_cycles == 0)
        shape = 0;
      else if (!high_again)
        shape = -1;
      else
        shape = low_cycles;
      outcome.push_back(shape);
      // Leave the bit cleared for the next step, and the model in step.
      expect_write(REG_ERROR, 32'h100, 4'hf, RESP_OKAY, "ERROR bit 8");
      board.registers.error[8] = 1'b0;
      step(10);
    end

    line = "";
    foreach (outcome[i])
      line = {line, $sformatf(" %0d", outcome[i])};
    note($sformatf("ERROR clear sweep (-1 cleared, 0 never low, n low for n cycles):%s",
                   line));

    // The shapes run from cleared through exactly one same-cycle step to rising low times.
    for (int i = 0; i < outcome.size(); i++)
      if (outcome[i] == 0) begin
        if (same_cycle >= 0)
          fail("ERROR clear sweep: more than one step left the bit set throughout");
        same_cycle = i;
      end
    if (same_cycle < 0)
      fail("ERROR clear sweep: no stray landed in the clearing cycle with the bit kept set");
    else begin
      for (int i = 0; i < same_cycle; i++)
        check(outcome[i] == -1, $sformatf("ERROR clear sweep step %0d: shape %0d before the same-cycle step",
                                          i, outcome[i]));
      for (int i = same_cycle + 1; i < outcome.size(); i++)
        check(outcome[i] == i - same_cycle,
              $sformatf("ERROR clear sweep step %0d: low for %0d cycles, expected %0d", i,
                        outcome[i], i - same_cycle));
    end
  endtask


  // ======================================================================
  // Run: random traffic on every port
  // ======================================================================

  task automatic run_traffic();
    int sets   = 24;
    int remote = 50;

    // Malformed requests: a mesh request naming a remote agent, reserved opcodes
    void'(mesh_request(1, line_address(28'h00e_0001, 9'd450, 1), OP_READ_SHARED, 9));
    void'(mesh_request(2, line_address(28'h00e_0002, 9'd451, 2), 3'd5, 2));
    void'(remote_request(line_address(28'h00e_0003, 9'd452, 3), 3'd6, 1));

    // +sets and +tags narrow the mix to a few crowded sets: more lines than a set has
    // ways and directory entries give cache victims and directory evictions.
    void'($value$plusargs("sets=%d", sets));
    void'($value$plusargs("tags=%d", mix_tags));
    void'($value$plusargs("remote=%d", remote));
    use_sets(32, sets, 7);
    traffic_on(60, remote);
    step(2500);
    traffic_off();
    wait_idle(3000, "traffic");
    check_registers("after traffic");
  endtask

  // ======================================================================
  // Run: remote requests reach their home slice by A[1:0]
  // ======================================================================

  task automatic run_remote();
    // Every die to every slice, then cores take the lines from the dies
    for (int s = 0; s < 4; s++)
      for (int die = 0; die < 4; die++)
        void'(remote_request(line_address(28'h00f_0000 + 28'(die), 9'd460 + 9'(s), s),
                             die[0] ? OP_READ_UNIQUE : OP_READ_SHARED, die));
    wait_idle(2000, "remote to every slice");
    for (int s = 0; s < 4; s++)
      for (int die = 0; die < 4; die++)
        void'(mesh_request(s, line_address(28'h00f_0000 + 28'(die), 9'd460 + 9'(s), s),
                           OP_READ_UNIQUE, die + s));
    wait_idle(2000, "cores take lines from the dies");

    // Remote traffic alone, then with the mesh
    traffic_on(0, 100);
    step(1200);
    traffic_on(30, 100);
    step(800);
    traffic_off();
    wait_idle(3000, "remote traffic");
    check_registers("after remote traffic");

    pass_waiting_request();
    deep_tables();
    check_registers("after the deep tables");
    table_under_probe_load();
    check_registers("after the probe load");
    table_reuse_under_victims();
    check_registers("after the table reuse");
  endtask

  // Remote request table entries reused under victim probes
  // A directory victim's probe carries the table index of the remote read whose lookup
  // evicted it, and can reach the agent after that read's response. The agent reads the
  // die and txn for the probe flit from the entry, so an entry is freed only after its
  // response has been sent and every slice has since shown no waiting probe or passed 12
  // probes, one to two such periods after the response (interface specification,
  // section 9.3), and the flit always names the read that evicted the victim. Here
  // remote reads that wait for the cores' late answers hold the table's lowest 184
  // entries, so that every new remote request takes one of the entries above them, the
  // lowest ones again and again. The dies fill four sets of every slice, and remote and
  // mesh reads of new lines in those sets then evict the dies' lines, so that victim
  // probes of remote and of mesh requesters wait in line for the link together.
  localparam int PARKED_PER_SLICE = 46;
  localparam int REUSE_SETS       = 4;
  localparam int REUSE_WINDOW     = 3000;

  task automatic table_reuse_under_victims();
    int     saved_delay  = ack_delay;
    int     saved_jitter = ack_jitter;
    int     saved_credit = credit_delay;
    int     saved_tags   = mix_tags;
    int     saved_shared = mix_read_shared;
    int     saved_unique = mix_read_unique;
    int     saved_evict  = mix_evict_clean;
    longint victims;
    longint sent;
    longint probes;

    ready_percent = 100;
    ack_delay     = 2;
    ack_jitter    = 0;
    credit_delay  = 1;
    acks_by_due   = 1'b1;

    // The dies fill four sets of every slice, and the cores take the lines that the
    // parked reads will ask for, one in each of 46 sets.
    for (int i = 0; i < 24; i++)
      for (int k = 0; k < REUSE_SETS; k++)
        for (int s = 0; s < 4; s++)
          void'(remote_request(line_address(28'h01e_0000 + 28'(i), 9'(420 + 5 * k), s),
                               OP_READ_SHARED, (i + k + s) % 4));
    for (int i = 0; i < PARKED_PER_SLICE; i++)
      for (int s = 0; s < 4; s++)
        void'(mesh_request(s, line_address(28'h01f_0000 + 28'(i), 9'(100 + i), s),
                           OP_READ_UNIQUE, i % 8));
    wait_idle(6000, "dies fill four sets of every slice, cores take lines");

    // Remote reads of the cores' lines, answered late by the cores: an answer's time is
    // set as its probe arrives, and the cores answer in the order of those times.
    ack_delay = REUSE_WINDOW + 1200;
    for (int i = 0; i < PARKED_PER_SLICE; i++)
      for (int s = 0; s < 4; s++)
        void'(remote_request(line_address(28'h01f_0000 + 28'(i), 9'(100 + i), s),
                             OP_READ_SHARED, (i + s) % 4));
    step(700);
    ack_delay = 12;

    // Remote reads in every cycle and mesh reads in 30% of cycles, of new lines in the
    // full sets
    victims         = u_partner.remote_victim_probes;
    sent            = u_partner.requests_sent;
    probes          = u_partner.probe_order.size();
    mix_tags        = 0;
    mix_read_shared = 100;
    mix_read_unique = 0;
    mix_evict_clean = 0;
    mix_sets.delete();
    for (int k = 0; k < REUSE_SETS; k++)
      mix_sets.push_back(420 + 5 * k);
    board.table_highest = -1;
    traffic_on(30, 100);
    step(REUSE_WINDOW);
    traffic_off();
    victims = u_partner.remote_victim_probes - victims;
    note($sformatf("table reuse: %0d remote reads, %0d probes to the dies, %0d of them victim probes of remote requesters, in %0d cycles; highest table entry %0d",
                   u_partner.requests_sent - sent, u_partner.probe_order.size() - probes, victims,
                   REUSE_WINDOW, board.table_highest));
    check(victims >= 100, $sformatf("bench: only %0d victim probes of remote requesters", victims));
    check(board.table_highest >= 4 * PARKED_PER_SLICE,
          $sformatf("bench: highest table entry %0d, below the parked reads", board.table_highest));
    wait_idle(6000, "after the table reuse");

    acks_by_due     = 1'b0;
    ack_delay       = saved_delay;
    ack_jitter      = saved_jitter;
    credit_delay    = saved_credit;
    mix_tags        = saved_tags;
    mix_read_shared = saved_shared;
    mix_read_unique = saved_unique;
    mix_evict_clean = saved_evict;
    use_sets(32, 24, 7);
  endtask

  // Requests to other sets pass a waiting request (interface specification, section 5.8).
  // A die holds a line of every slice and answers its probe late, so a second read of the
  // line waits while a read of another set, sent after it, goes ahead.
  task automatic pass_waiting_request();
    bit [7:0]   second[4];
    bit [7:0]   other[4];
    top_request waiting;
    top_request passing;
    int         saved_delay  = ack_delay;
    int         saved_jitter = ack_jitter;

    for (int s = 0; s < 4; s++)
      void'(remote_request(line_address(28'h015_0000, 9'd494, s), OP_READ_UNIQUE, 1));
    wait_idle(1000, "a die takes a line of every slice");
    ack_delay  = 300;
    ack_jitter = 0;
    for (int s = 0; s < 4; s++) begin
      void'(mesh_request(s, line_address(28'h015_0000, 9'd494, s), OP_READ_SHARED, 1));
      second[s] = mesh_request(s, line_address(28'h015_0000, 9'd494, s), OP_READ_SHARED, 2);
      other[s]  = mesh_request(s, line_address(28'h015_0001, 9'd495, s), OP_READ_SHARED, 3);
    end
    wait_idle(2000, "a request passing a waiting one");
    ack_delay  = saved_delay;
    ack_jitter = saved_jitter;
    for (int s = 0; s < 4; s++) begin
      waiting = board.find(2, second[s]);
      passing = board.find(3, other[s]);
      if (waiting == null || passing == null || waiting.model == null || passing.model == null) begin
        fail($sformatf("slice %0d: waiting or passing request not found", s));
        continue;
      end
      check(passing.model.first_valid < waiting.model.first_valid,
            $sformatf("slice %0d: read of another set answered at cycle %0d, after the waiting read's first output at %0d",
                      s, passing.model.first_valid, waiting.model.first_valid));
    end
  endtask

  // Acknowledgements held back long, so that the conflict buffers fill and reads wait for
  // free entries (section 5.8), the remote request table fills and remote requests wait
  // for it (section 9.3), and many probes to the dies are outstanding at once.
  localparam int DEEP_LINES = 64;

  bit deep_watch;
  int deep_peak;

  always @(negedge clk) begin : deep_sample
    int open;
    if (deep_watch && cycle % 16 == 0) begin
      open      = board.outstanding();
      deep_peak = (open > deep_peak) ? open : deep_peak;
    end
  end

  task automatic deep_tables();
    int saved_delay  = ack_delay;
    int saved_jitter = ack_jitter;

    // Cores take lines unique in every slice, then the dies read all of them at once.
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < DEEP_LINES; i++)
        void'(mesh_request(s, line_address(28'h016_0000 + 28'(i), 9'(200 + i), s),
                           OP_READ_UNIQUE, i % 8));
    wait_idle(3000, "cores take the deep lines");
    ack_delay  = 900;
    ack_jitter = 0;
    deep_peak  = 0;
    deep_watch = 1'b1;
    for (int i = 0; i < DEEP_LINES; i++)
      for (int s = 0; s < 4; s++)
        void'(remote_request(line_address(28'h016_0000 + 28'(i), 9'(200 + i), s),
                             (i % 3 == 0) ? OP_READ_UNIQUE : OP_READ_SHARED, (i + s) % 4));
    wait_idle(6000, "dies read the cores' lines");
    note($sformatf("deep tables: at most %0d remote reads open at once", deep_peak));
    deep_watch = 1'b0;

    // Dies hold lines in every slice, then the cores read them with the dies' answers late.
    ack_delay  = 2;
    for (int i = 0; i < DEEP_LINES; i++)
      for (int s = 0; s < 4; s++)
        void'(remote_request(line_address(28'h017_0000 + 28'(i), 9'(300 + i), s),
                             OP_READ_UNIQUE, (i + s) % 4));
    wait_idle(3000, "dies take the deep lines");
    ack_delay  = 600;
    ack_jitter = 300;
    deep_peak  = 0;
    deep_watch = 1'b1;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < DEEP_LINES; i++)
        void'(mesh_request(s, line_address(28'h017_0000 + 28'(i), 9'(300 + i), s),
                           (i % 2) ? OP_READ_UNIQUE : OP_READ_SHARED, (i + 3) % 8));
    wait_idle(6000, "cores read the dies' lines");
    note($sformatf("deep tables: at most %0d mesh reads of remote lines open at once", deep_peak));
    deep_watch = 1'b0;
    ack_delay  = saved_delay;
    ack_jitter = saved_jitter;
  endtask

  // Remote request table under a full probe load
  // A returned table entry is held until every slice has shown no waiting probe, or has
  // passed 12 probes, since its return (interface specification, section 9.3). Every
  // source offers a read in every cycle. In the first phase broadcast is on, so every
  // read sends a probe to the dies and the probe path is saturated. In the second the
  // lines are shared by cores and dies in sets with more lines than directory entries,
  // so directed probes and victim probes of remote requesters load the agent. The agent
  // takes the lowest free entry, so the highest index that a data-bank command or mesh
  // probe carries gives the entries held at once.
  task automatic table_under_probe_load();
    int saved_delay  = ack_delay;
    int saved_jitter = ack_jitter;
    int saved_credit = credit_delay;
    int saved_tags   = mix_tags;
    int saved_shared = mix_read_shared;
    int saved_unique = mix_read_unique;
    int saved_evict  = mix_evict_clean;

    ready_percent   = 100;
    ack_delay       = 12;
    ack_jitter      = 0;
    credit_delay    = 1;
    mix_read_shared = 60;
    mix_read_unique = 40;
    mix_evict_clean = 0;
    use_sets(32, 24, 7);

    mix_tags = 8;
    write_control(2'b01);
    step(8);
    table_phase("broadcast", 3000, 0);
    write_control(2'b00);

    mix_tags = 32;
    table_phase("shared lines", 2500, 1);

    ack_delay       = saved_delay;
    ack_jitter      = saved_jitter;
    credit_delay    = saved_credit;
    mix_tags        = saved_tags;
    mix_read_shared = saved_shared;
    mix_read_unique = saved_unique;
    mix_evict_clean = saved_evict;
  endtask

  task automatic table_phase(string name, int window, bit victims_expected);
    longint served;
    longint probes;
    longint victims;
    longint open_sum = 0;
    int     open_peak = 0;
    int     open;

    traffic_on(100, 100);
    step(300);
    served  = board.served_d2d;
    probes  = u_partner.probe_order.size();
    victims = u_partner.remote_victim_probes;
    board.table_highest = -1;
    for (int i = 0; i < window; i++) begin
      open      = int'(u_partner.requests_sent - board.served_d2d);
      open_sum += open;
      open_peak = (open > open_peak) ? open : open_peak;
      step(1);
    end
    served  = board.served_d2d - served;
    probes  = u_partner.probe_order.size() - probes;
    victims = u_partner.remote_victim_probes - victims;
    traffic_off();
    note($sformatf("remote table, %s: %0d remote requests and %0d probes to the dies per 1000 cycles, %0d victim probes of remote requesters; remote requests open %0d on average and %0d at most; highest table entry %0d of 255",
                   name, served * 1000 / window, probes * 1000 / window, victims,
                   open_sum / window, open_peak, board.table_highest));
    check(board.table_highest >= 0, $sformatf("bench: no table entry seen in the %s phase", name));
    if (victims_expected)
      check(victims > 0, $sformatf("bench: no victim probe of a remote requester in the %s phase",
                                   name));
    wait_idle(4000, $sformatf("after the %s phase", name));
  endtask

  // ======================================================================
  // Run: probes of all four slices through the agent
  // ======================================================================

  task automatic run_probes();
    int count[4];
    int low;
    int high;
    int remaining[4];

    // Dies take lines in every slice, then the cores of every slice want them at once.
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 8; i++)
        void'(remote_request(line_address(28'h010_0000 + 28'(i), 9'd470 + 9'(2 * i), s),
                             OP_READ_UNIQUE, i % 4));
    wait_idle(2000, "dies take the lines");
    u_partner.probe_order.delete();
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 8; i++)
        void'(mesh_request(s, line_address(28'h010_0000 + 28'(i), 9'd470 + 9'(2 * i), s),
                           i[0] ? OP_READ_UNIQUE : OP_READ_SHARED, i));
    wait_idle(3000, "cores take the lines");

    // Round robin: once every slice has probes waiting, no slice gets ahead by two.
    check(u_partner.probe_order.size() == 32,
          $sformatf("%0d probe flit slots for 32 probes", u_partner.probe_order.size()));
    foreach (remaining[s])
      remaining[s] = 8;
    foreach (u_partner.probe_order[i]) begin
      int s = u_partner.probe_order[i];
      count[s]++;
      remaining[s]--;
      low  = count[0];
      high = count[0];
      foreach (count[k]) begin
        low  = (count[k] < low) ? count[k] : low;
        high = (count[k] > high) ? count[k] : high;
      end
      if (i >= 4 && remaining[0] > 0 && remaining[1] > 0 && remaining[2] > 0 && remaining[3] > 0)
        check(high - low <= 1, $sformatf("probe arbitration: after %0d probes the slices have sent %0d, %0d, %0d, %0d",
                                         i + 1, count[0], count[1], count[2], count[3]));
    end

    // A probe acknowledgement for a table entry that holds no probe is dropped and counted.
    u_partner.send_top_stray(8'd17, 0);
    step(40);
    check_registers("after probes and a stray acknowledgement");
  endtask

  // ======================================================================
  // Run: a mesh and a remote request to one line in one cycle
  // ======================================================================

  // The specification orders them mesh first when they reach the slice together. The
  // agent's delay is not specified, so the bench measures both paths to the same slice.
  task automatic run_same_address();
    top_request mesh;
    top_request remote;
    bit [7:0]   mesh_txn;
    bit [7:0]   remote_txn;
    int         mesh_latency;
    int         remote_latency;
    int         skew;
    longint     start;
    bit [41:0]  addr;
    string      line;

    ready_percent = 100;
    ack_jitter    = 0;

    mesh_txn = mesh_request(2, line_address(28'h011_0000, 9'd300, 2), OP_READ_SHARED, 3);
    wait_idle(500, "mesh latency");
    remote_txn = remote_request(line_address(28'h011_0001, 9'd302, 2), OP_READ_SHARED, 1);
    wait_idle(500, "remote latency");
    mesh   = board.find(3, mesh_txn);
    remote = board.find(9, remote_txn);
    if (mesh == null) begin
      fail("same line: mesh latency request not found");
      return;
    end
    if (remote == null) begin
      fail("same line: remote latency request not found");
      return;
    end
    mesh_latency   = int'(mesh.model.first_valid - mesh.model.accepted);
    remote_latency = int'(remote.model.first_valid - remote.issued);
    skew = remote_latency - mesh_latency;
    note($sformatf("slice 2 data-bank command %0d cycles after a mesh transfer, %0d after a remote request reaches the PHY",
                   mesh_latency, remote_latency));

    line = "";
    for (int offset = -3; offset <= 3; offset++) begin
      addr  = line_address(28'h011_0100 + 28'(offset + 3), 9'd304 + 9'(2 * (offset + 3)), 2);
      start = cycle + 20;
      // Remote request at start, mesh request offset cycles after it reaches the slice
      remote_txn = remote_request(addr, OP_READ_UNIQUE, 2, start, (skew > 0) ? skew : 0);
      mesh_txn   = mesh_request(2, addr, OP_READ_UNIQUE, 5, start + skew + offset,
                                (skew < 0) ? -skew : 0);
      wait_idle(800, $sformatf("same line, offset %0d", offset));
      remote = board.find(10, remote_txn);
      mesh   = board.find(5, mesh_txn);
      if (remote == null) begin
        fail("same line: remote request not found");
        continue;
      end
      if (mesh == null) begin
        fail("same line: mesh request not found");
        continue;
      end
      if (remote.model == null) begin
        fail("same line: remote request never reached its slice");
        continue;
      end
      if (mesh.model == null) begin
        fail("same line: mesh request never reached its slice");
        continue;
      end
      check(remote.issued == start && mesh.model.accepted == start + skew + offset,
            $sformatf("same line, offset %0d: bench sent the requests at %0d and %0d, planned %0d and %0d",
                      offset, remote.issued, mesh.model.accepted, start, start + skew + offset));
      if (mesh.model.first_valid < remote.model.first_valid)
        line = {line, $sformatf(" %0d:mesh", offset)};
      else
        line = {line, $sformatf(" %0d:remote", offset)};
    end
    note($sformatf("same line, first served per offset:%s", line));
    check_registers("after same-line requests");
  endtask

  // ======================================================================
  // Run: directory errors
  // ======================================================================

  // The fault key names no slice, so every slice's copy of a macro takes the flip. Each
  // set used here is looked up only in the slices named.
  function automatic void flip_directory(int set, int way, int word, bit [127:0] mask);
    pf_sram_fault_pkg::flip($sformatf("g_bank0u_banku_dir_ram_%0d_%0d_h%0d", way, word, set % 2),
                            set / 2, mask);
    foreach (board.model[s])
      board.model[s].flip_data(set, way, word, mask);
  endfunction

  function automatic void flip_check_code(int set, int way, bit [63:0] mask);
    pf_sram_fault_pkg::flip($sformatf("g_bank0u_banku_dir_chk_%0d_h%0d", way, set % 2),
                            set / 2, {64'h0, mask});
    foreach (board.model[s])
      board.model[s].flip_check(set, way, mask);
  endfunction

  task automatic run_errors();
    bit [31:0] data;
    bit [1:0]  resp;
    int        total;
    longint    start;

    ready_percent = 100;
    write_control(2'b10);

    // One correctable error, counted once: the word is written back corrected
    flip_directory(200, 0, 1, 128'h1 << 70);
    step(2);
    void'(mesh_request(1, line_address(28'h012_0000, 9'd200, 1), OP_READ_SHARED, 1));
    wait_idle(500, "correctable error");
    void'(mesh_request(1, line_address(28'h012_0001, 9'd200, 1), OP_READ_SHARED, 2));
    wait_idle(500, "after the correction");
    check(irq_error === 1'b1, "irq_error low after a correctable error");

    // Two slices err in the same cycle
    flip_directory(202, 1, 3, 128'h1 << 5);
    flip_check_code(206, 1, 64'h1 << 13);
    step(2);
    start = cycle + 4;
    void'(mesh_request(0, line_address(28'h012_0002, 9'd202, 0), OP_READ_UNIQUE, 0, start));
    void'(mesh_request(2, line_address(28'h012_0003, 9'd202, 2), OP_READ_UNIQUE, 0, start));
    void'(mesh_request(3, line_address(28'h012_0004, 9'd206, 3), OP_EVICT_DIRTY, 6, start));
    wait_idle(500, "two slices err together");

    // Uncorrectable: broadcast with the error flag, counted at every lookup
    flip_directory(204, 1, 2, (128'h1 << 3) | (128'h1 << 9));
    step(2);
    void'(mesh_request(3, line_address(28'h012_0005, 9'd204, 3), OP_READ_SHARED, 3));
    wait_idle(800, "uncorrectable error, read");
    void'(mesh_request(3, line_address(28'h012_0005, 9'd204, 3), OP_EVICT_CLEAN, 4));
    wait_idle(800, "uncorrectable error, eviction");
    void'(remote_request(line_address(28'h012_0006, 9'd204, 3), OP_READ_UNIQUE, 2));
    wait_idle(800, "uncorrectable error, remote read");
    check_registers("after directory errors");

    // Errors in every slice, each counted in its own register
    flip_directory(208, 0, 3, (128'h1 << 20) | (128'h1 << 33));
    flip_directory(210, 1, 0, 128'h1 << 90);
    step(2);
    for (int s = 0; s < 4; s++) begin
      void'(mesh_request(s, line_address(28'h012_0010 + 28'(s), 9'd208, s), OP_READ_UNIQUE, s));
      void'(mesh_request(s, line_address(28'h012_0014 + 28'(s), 9'd208, s), OP_EVICT_CLEAN,
                         s + 4));
      void'(remote_request(line_address(28'h012_0018 + 28'(s), 9'd210, s), OP_READ_SHARED, s));
    end
    wait_idle(1500, "errors in every slice");
    for (int s = 0; s < 4; s++)
      check(board.registers.uncorrectable[s] == 2,
            $sformatf("bench: slice %0d model counted %0d uncorrectable lookups, planned 2", s,
                      board.registers.uncorrectable[s]));
    check_registers("after errors in every slice");

    // One clear per read of SLICE_ERRORS_0: corrected errors swept across the read's
    // clearing cycle add up
    total = 0;
    for (int offset = 0; offset < 12; offset++) begin
      flip_directory(220 + 2 * offset, 0, 0, 128'h1 << (offset + 1));
      step(2);
      u_axi.to_sample_point();
      fork
        begin
          step(8);
          reg_read(slice_errors_address(0), data, resp);
          total += data[15:0];
        end
        void'(mesh_request(0, line_address(28'h012_0100, 9'(220 + 2 * offset), 0),
                           OP_EVICT_CLEAN, 1, cycle + offset));
      join
      wait_idle(300, "errors around a read");
    end
    reg_read(slice_errors_address(0), data, resp);
    total += data[15:0];
    check(total == 12, $sformatf("SLICE_ERRORS_0 reads around 12 corrected errors added up to %0d",
                                 total));
    board.registers.correctable_min[0] = 0;
    board.registers.correctable_max[0] = 0;

    // Clearing ERROR lowers the interrupt
    expect_write(REG_ERROR, 32'h1ff, 4'hf, RESP_OKAY, "ERROR, every bit");
    board.registers.error = '0;
    board.registers.correctable_maybe = '0;
    step(4);
    check_registers("after clearing ERROR");

    if ($test$plusargs("saturate")) begin
      counters_saturate();
      check_registers("after the saturated counters");
    end
  endtask

  // Correctable counts saturate at all ones (interface specification, section 8)
  // A check bit held at 1 in the check word of sets whose directory groups are all zero
  // gives a correctable error at every lookup of those sets (section 5.6), and the
  // write-back cannot correct it. Every slice takes clean evictions of lines that no
  // agent holds in those sets, one lookup and one write-back each, until more than
  // 65,535 lookups have erred, so that every SLICE_ERRORS_N must read all ones in its
  // correctable count, and zero when read again. The evictions go around the model, and
  // a core reset then clears the arrays and the registers.
  // Each erring lookup takes a lookup and an update cycle, so this takes 131,000 cycles,
  // about 26 s of simulation: more than a sign-off run may take. It runs only with
  // +saturate, outside the sign-off runs (make -f tb/Makefile.top.mk tb-top-saturate).
  localparam int SATURATION_LOOKUPS = 65536 + 64;

  task automatic counters_saturate();
    bit [31:0] data;
    bit [1:0]  resp;
    longint    start;
    longint    least;

    wait_idle(1000, "before the counters saturate");
    bulk_sets.delete();
    for (int word = 240; word < 248; word++)
      for (int half = 0; half < 2; half++) begin
        pf_sram_fault_pkg::stick($sformatf("g_bank0u_banku_dir_chk_1_h%0d", half), word,
                                 128'h1 << 63, 128'h1 << 63);
        bulk_sets.push_back(2 * word + half);
      end
    foreach (bulk_answered[s])
      bulk_answered[s] = 0;
    step(2);
    bulk_evicts = 1'b1;
    start = cycle;
    do begin
      step(256);
      least = bulk_answered[0];
      foreach (bulk_answered[s])
        least = (bulk_answered[s] < least) ? bulk_answered[s] : least;
    end while (least < SATURATION_LOOKUPS && cycle - start < 3 * SATURATION_LOOKUPS &&
               failures == 0);
    bulk_evicts = 1'b0;
    while (g_port[0].u_port.bulk_active() || g_port[1].u_port.bulk_active() ||
           g_port[2].u_port.bulk_active() || g_port[3].u_port.bulk_active()) begin
      if (cycle - start > 3 * SATURATION_LOOKUPS + 200) begin
        fail("bulk evictions not answered");
        break;
      end
      step(1);
    end
    note($sformatf("counter saturation: %0d, %0d, %0d and %0d erring lookups in %0d cycles",
                   bulk_answered[0], bulk_answered[1], bulk_answered[2], bulk_answered[3],
                   cycle - start));
    check(least >= SATURATION_LOOKUPS,
          $sformatf("counter saturation: only %0d lookups in the least busy slice", least));
    step(8);
    for (int s = 0; s < 4; s++) begin
      reg_read(slice_errors_address(s), data, resp);
      check(resp === RESP_OKAY && data === 32'h0000_ffff,
            $sformatf("SLICE_ERRORS_%0d after %0d correctable lookups: %h (resp %0d), expected 0000ffff",
                      s, bulk_answered[s], data, resp));
      reg_read(slice_errors_address(s), data, resp);
      check(resp === RESP_OKAY && data === 32'h0,
            $sformatf("SLICE_ERRORS_%0d read again after saturation: %h (resp %0d)", s, data,
                      resp));
    end
    reg_read(REG_ERROR, data, resp);
    check(resp === RESP_OKAY && data === 32'h0000_000f,
          $sformatf("ERROR after correctable errors in every slice: %h", data));
    pf_sram_fault_pkg::unstick("g_bank0u_banku_dir_chk_1_h0");
    pf_sram_fault_pkg::unstick("g_bank0u_banku_dir_chk_1_h1");
    core_reset_cycles(8);
    wait_ready("after the saturated counters");
    wait_link("after the saturated counters");
    step(8);
  endtask

  // ======================================================================
  // Run: core reset in mid-traffic, the partner not reset
  // ======================================================================

  bit     axi_background;
  int     held_slverr;
  int     background_done;

  // Judge one register access against the latest core reset. Edges are counted as the
  // bench counts cycles: the reset starts at the first edge with every core port quiet.
  // An access answered before it is OKAY. One accepted by the next edge and answered
  // later is held and gets SLVERR. In between either is right.
  function automatic void judge_access(bit [11:0] addr, bit is_read, axi_result_t r);
    longint reset_edge   = quiet_edge;
    longint address_edge = r.address_cycle + 1;
    longint answer_edge  = r.response_valid_cycle + 1;

    if (!r.done)
      return;
    if (reset_edge > core_fall && answer_edge >= reset_edge && address_edge <= reset_edge + 1) begin
      if (answer_edge >= reset_edge + 2) begin
        held_slverr++;
        check(r.resp === RESP_SLVERR,
              $sformatf("AXI %h held through the core reset at edge %0d answered %0d (address at edge %0d, response at %0d)",
                        addr, reset_edge, r.resp, address_edge, answer_edge));
      end
      return;
    end
    check(r.resp === RESP_OKAY, $sformatf("AXI %h answered %0d (address at edge %0d, response at %0d)",
                                          addr, r.resp, address_edge, answer_edge));
    if (is_read && addr == REG_ID)
      check(r.data === ID_VALUE, $sformatf("ID read %h", r.data));
    if (is_read && addr == REG_CONTROL)
      check(r.data === 32'h0 || r.data === 32'h2, $sformatf("CONTROL read %h", r.data));
    if (is_read && addr == REG_STATUS) begin
      check(r.data[31:5] === '0, $sformatf("STATUS read %h", r.data));
      // Link up only once a transmit credit can have reached the filter, and the
      // slices ready only once their arrays are clear
      if (answer_edge < u_partner.first_grant_cycle)
        check(r.data[4] === 1'b0, $sformatf("STATUS %h: link up before any transmit credit",
                                            r.data));
      if (reset_edge > core_fall && address_edge > reset_edge && answer_edge < core_rise + 256)
        check(r.data[3:0] === 4'h0, $sformatf("STATUS %h: slice ready while clearing", r.data));
    end
  endfunction

  // Register traffic through the resets
  task automatic axi_traffic();
    axi_result_t r;
    int          kind = 0;

    while (axi_background) begin
      case (kind)
        0: begin
          u_axi.read(REG_ID, lag(), lag(), r);
          judge_access(REG_ID, 1'b1, r);
        end
        1: begin
          u_axi.write(REG_CONTROL, 32'h2, 4'hf, lag(), lag(), lag(), r);
          judge_access(REG_CONTROL, 1'b0, r);
        end
        2: begin
          u_axi.read(REG_CONTROL, lag(), lag(), r);
          judge_access(REG_CONTROL, 1'b1, r);
        end
        default: begin
          u_axi.read(REG_STATUS, lag(), lag(), r);
          judge_access(REG_STATUS, 1'b1, r);
        end
      endcase
      kind = (kind + 1) % 4;
      background_done += r.done;
    end
  endtask

  // One read placed at a chosen distance from the fall of rst_n
  axi_result_t placed_result;
  bit          placed_busy;

  task automatic placed_read();
    placed_busy = 1'b1;
    u_axi.read(REG_CONTROL, 0, 0, placed_result);
    placed_busy = 1'b0;
  endtask

  task automatic run_link_reset();
    ready_percent = 80;
    traffic_on(50, 40);
    axi_background = 1'b1;
    fork
      axi_traffic();
    join_none

    // Each round places one read a cycle later against the fall of rst_n, so that some
    // round leaves it held by the interface when the reset starts.
    for (int round = 0; round < 4; round++) begin
      step(300 + 37 * round);
      axi_background = 1'b0;
      wait (!u_axi.busy);
      u_axi.to_sample_point();
      fork
        placed_read();
      join_none
      step(round);
      u_partner.send_stale  = 1'b1;
      u_partner.grant_delay = 30;
      core_reset_start();
      step(12 + round);
      core_reset_end();
      wait (!placed_busy);
      judge_access(REG_CONTROL, 1'b1, placed_result);
      note($sformatf("core reset %0d: placed read accepted at edge %0d, answered %0d at edge %0d; ports quiet from edge %0d",
                     round, placed_result.address_cycle + 1 - core_fall, placed_result.resp,
                     placed_result.response_valid_cycle + 1 - core_fall, quiet_edge - core_fall));
      axi_background = 1'b1;
      fork
        axi_traffic();
      join_none
      wait_ready($sformatf("core reset %0d", round));
      wait_link($sformatf("core reset %0d", round));
      check(cycle - u_partner.link_up_cycle >= 30, "bench: credits granted early");
    end
    step(300);

    axi_background = 1'b0;
    traffic_off();
    wait (!u_axi.busy);
    wait_idle(3000, "after the core resets");

    // A last reset with the credits held back long: a broadcast read's probe flit
    // must wait for the partner's first probe credit.
    u_partner.grant_delay = 150;
    core_reset_start();
    step(12);
    core_reset_end();
    wait_ready("core reset with credits held back");
    write_control(2'b11);
    step(8);
    void'(mesh_request(1, line_address(28'h013_0000, 9'd480, 1), OP_READ_SHARED, 2));
    wait_idle(1000, "broadcast read after the core reset");
    check(u_partner.first_grant_cycle - u_partner.link_up_cycle >= 150,
          "bench: credits granted early");
    write_control(2'b00);
    note($sformatf("%0d background AXI transactions, %0d held through a core reset",
                   background_done, held_slverr));
    check(held_slverr > 0, "no register access was held through a core reset");
    write_control(2'b10);
    check_registers("after the core resets");
  endtask

  // ======================================================================
  // Run: each reset alone in mid-traffic
  // ======================================================================

  task automatic run_resets();
    axi_result_t r;
    axi_result_t in_flight;
    int          width;
    int          axi_widths[5] = '{12, RESET_MIN_CYCLES, RESET_MIN_CYCLES, AXI_RESET_SEEN,
                                   AXI_RESET_SEEN};

    ready_percent = 80;
    write_control(2'b10);
    send_slice_stray(1, 6'd50, 2);
    send_slice_stray(2, 6'd51, 2);
    u_partner.send_top_stray(8'd33, 0);
    step(40);
    check(irq_error === 1'b1, "irq_error low before the AXI reset");
    traffic_on(50, 40);

    // A long AXI reset, then two of the minimum width and two of the shortest that the
    // interface can see from one, the clk phase alternating from round to round
    for (int round = 0; round < 5; round++) begin
      step(150);
      width = axi_widths[round];

      // A read in flight when the reset comes
      fork
        u_axi.read(REG_ID, 0, 4, in_flight);
      join_none
      step(3 + round);
      axi_reset_start();
      repeat (width - 1) begin
        @(negedge clk);
        check(irq_error === 1'b1, "irq_error changed during the AXI reset");
      end
      axi_reset_end();

      // First access right after the reset
      u_axi.read(REG_ID, 0, 0, r);
      check(r.done && r.resp === RESP_OKAY && r.data === ID_VALUE,
            $sformatf("first read after an AXI reset of %0d cycles: resp %0d data %h", width,
                      r.resp, r.data));
      note($sformatf("AXI reset of %0d cycles: first read answered %0d cycles after rst_axi_n rose",
                     width, r.response_cycle - axi_rise));
    end

    step(200);
    traffic_off();
    wait_idle(3000, "after the AXI resets");
    check_registers("after the AXI resets");

    // Errors left unread in every slice, which the core reset must clear from the
    // counters and ERROR
    flip_directory(230, 1, 2, (128'h1 << 3) | (128'h1 << 9));
    flip_directory(232, 0, 1, 128'h1 << 40);
    step(2);
    for (int s = 0; s < 4; s++) begin
      void'(mesh_request(s, line_address(28'h014_0000 + 28'(s), 9'd230, s), OP_READ_SHARED, s));
      void'(mesh_request(s, line_address(28'h014_0010 + 28'(s), 9'd232, s), OP_READ_UNIQUE,
                         s + 4));
    end
    wait_idle(1000, "errors before the core reset");
    check(irq_error === 1'b1, "irq_error low after errors in every slice");

    // A core reset alone in mid-traffic: the AXI side keeps its clock and answers the
    // first access after the release, and the registers return to their reset values.
    traffic_on(50, 40);
    step(200);
    core_reset_start();
    step(14);
    core_reset_end();
    u_axi.read(REG_ID, 0, 0, r);
    check(r.done && r.resp === RESP_OKAY && r.data === ID_VALUE,
          $sformatf("first read after the core reset: resp %0d data %h", r.resp, r.data));
    note($sformatf("core reset: first read answered %0d cycles after rst_n rose",
                   r.response_cycle - core_rise));
    wait_ready("core reset alone");
    wait_link("core reset alone");
    step(200);
    traffic_off();
    wait_idle(3000, "after the core reset");
    check_registers("after the core reset");

    // A core reset of the minimum width in mid-traffic still clears the arrays before
    // the readies rise. Every mesh port offers a request, and a register read starts, in
    // the first cycle after it.
    traffic_on(50, 40);
    step(200);
    core_reset_cycles(RESET_MIN_CYCLES);
    traffic_on(100, 40);
    u_axi.read(REG_STATUS, 0, 0, r);
    check(r.done && r.resp === RESP_OKAY && r.data[3:0] === 4'h0,
          $sformatf("first read after the shortest core reset: resp %0d STATUS %h", r.resp,
                    r.data));
    note($sformatf("core reset of %0d cycles: first read answered %0d cycles after rst_n rose",
                   RESET_MIN_CYCLES, r.response_cycle - core_rise));
    wait_ready("core reset of the minimum width");
    check(req_valid[0] && req_valid[1] && req_valid[2] && req_valid[3],
          "a mesh port offered no request in the first ready cycle after the shortest core reset");
    wait_link("core reset of the minimum width");
    traffic_on(50, 40);
    step(200);
    traffic_off();
    wait_idle(3000, "after the shortest core reset");
    check_registers("after the shortest core reset");

    accesses_across_short_resets();
    write_control(2'b10);
    check_registers("after the register accesses across the shortest core resets");
  endtask

  // Register accesses across the shortest core resets
  // The reset alternates between the two AXI phases and, in pairs of rounds, between the
  // minimum width and the shortest that the synchronizers can pass on. The access starts
  // up to three cycles after the reset. An access held when the reset acts is answered
  // SLVERR, and a STATUS read taken after the reset has acted, and before the arrays can
  // be clear, shows no slice ready (interface specification, sections 5.10 and 7.2).
  task automatic accesses_across_short_resets();
    axi_result_t r;
    int          width;
    bit          is_write;
    int          after_reset = 0;
    int          held_before = held_slverr;

    for (int round = 0; round < 16; round++) begin
      width    = (round % 4 < 2) ? RESET_MIN_CYCLES : CORE_RESET_SEEN;
      is_write = (round % 3 == 2);
      u_axi.to_sample_point();
      fork
        begin
          step(round % 2);
          core_reset_cycles(width);
        end
        begin
          step(round / 4);
          if (is_write) begin
            u_axi.write(REG_CONTROL, 32'h2, 4'hf, 0, 0, 0, r);
            judge_access(REG_CONTROL, 1'b0, r);
          end else begin
            u_axi.read(REG_STATUS, 0, 0, r);
            judge_access(REG_STATUS, 1'b1, r);
          end
        end
      join
      check(r.done, $sformatf("access %0d across a core reset of %0d cycles did not finish",
                              round, width));
      if (!is_write && r.done && r.resp === RESP_OKAY &&
          r.response_valid_cycle >= core_fall + CORE_QUIET_EDGE + 1 &&
          r.response_valid_cycle < core_rise + 256) begin
        after_reset++;
        check(r.data[3:0] === 4'h0,
              $sformatf("STATUS %h read %0d edges after rst_n fell for %0d cycles: slice ready while clearing",
                        r.data, r.response_valid_cycle - core_fall, width));
      end
      if (verbose)
        note($sformatf("%s across a core reset of %0d cycles: resp %0d, address at edge %0d, response at edge %0d after rst_n fell",
                       is_write ? "write" : "read", width, r.resp,
                       r.address_cycle + 1 - core_fall, r.response_valid_cycle + 1 - core_fall));
      wait_ready($sformatf("core reset of %0d cycles, round %0d", width, round));
      wait_link($sformatf("core reset of %0d cycles, round %0d", width, round));
    end
    check(after_reset >= 2, $sformatf("bench: only %0d STATUS reads taken after the reset acted",
                                      after_reset));
    check(held_slverr > held_before, "bench: no register access held through a short core reset");
  endtask

  // ======================================================================
  // Run: test mode holds the link
  // ======================================================================

  task automatic run_test_mode();
    longint start;
    int     flits;

    ready_percent = 90;
    traffic_on(40, 40);
    step(400);

    // Traffic keeps coming while test_mode is high, and nothing may reach the link.
    @(negedge clk);
    test_mode = 1'b1;
    start = cycle;

    // Count from the next rising edge, once the partner has taken the flits that left
    // before test_mode rose.
    @(posedge clk);
    flits = int'(u_partner.flits_received);
    repeat (300) begin
      @(negedge clk);
      if (cycle - start > 3)
        check(d2d_link_pkg::in_reset == 1'b1, "PHY out of reset while test_mode is high");
    end
    check(u_partner.flits_received == flits,
          $sformatf("%0d flits sent while test_mode was high", u_partner.flits_received - flits));

    // Back to functional mode through a core reset
    core_reset_start();
    test_mode = 1'b0;
    step(16);
    core_reset_end();
    wait_ready("after test mode");
    wait_link("after test mode");
    step(400);
    traffic_off();
    wait_idle(3000, "after test mode");
    check_registers("after test mode");
    test_mode_axi_readies();
    check_registers("after the core resets in test mode");
  endtask

  // AXI readies in test mode
  // In test mode the AXI clock gate passes every clk edge (interface specification,
  // section 7.1), and the AXI interface's readies fall at its next axi_clk edge after the
  // synchronized core reset asserts (section 7.2). So in test mode they are low from the
  // edge at which the core ports go quiet, in both aclken phases, where in functional
  // mode one phase takes one edge more. The master makes no access in test mode, where
  // register accesses are not defined; the readies of the idle interface are high before
  // the reset. Each round leaves test mode during its reset.
  task automatic test_mode_axi_readies();
    for (int round = 0; round < 4; round++) begin
      wait (!u_axi.busy);
      @(negedge clk);
      test_mode = 1'b1;
      step(6);
      u_axi.to_sample_point();
      step(round % 2);
      check({awready, wready, arready} === 3'b111,
            $sformatf("test mode, round %0d: idle AXI readies %b before the core reset", round,
                      {awready, wready, arready}));
      rst_n      = 1'b0;
      core_fall  = cycle;
      core_quiet = 1'b1;
      link_down  = 1'b1;
      core_resets++;
      u_partner.core_reset_fell(core_fall + CREDIT_QUIET_EDGE);
      step(CORE_QUIET_EDGE);
      check({awready, wready, arready} === 3'b000,
            $sformatf("test mode, round %0d: AXI readies %b %0d edges after rst_n fell, in %s phase",
                      round, {awready, wready, arready}, cycle - core_fall,
                      (round % 2) ? string'("the other") : string'("the AXI edge's")));
      u_partner.drop_link();
      board.core_reset();
      flush_ports();
      step(1);
      test_mode = 1'b0;
      step(4 + round);
      rst_n      = 1'b1;
      core_rise  = cycle;
      core_quiet = 1'b0;
      link_down  = 1'b0;
      wait_ready($sformatf("core reset %0d in test mode", round));
      wait_link($sformatf("core reset %0d in test mode", round));
    end
  endtask

  // ======================================================================
  // Run: back-pressure, deep victims and a full request queue
  // ======================================================================

  task automatic run_stalls();
    output_stalls();
    check_registers("after the output stalls");
    deep_victims();
    check_registers("after the deep victims");
    full_queue();
    check_registers("after the full queues");
    held_reads_wait();
    check_registers("after the held remote reads");
  endtask

  // A held read takes no lookups while it waits
  // A request whose line is held waits until the line is released, and requests to other
  // sets pass it (interface specification, section 5.8). The bank takes one lookup or one
  // update in each cycle (probe filter specification, section 4.3), so a waiting request
  // that was looked up again and again would take lookups from the requests that pass
  // it. A die holds a line of every slice, a core's read of it waits 2,000 cycles for
  // the die's answer, and a remote read of the line lands in the slice's empty queue and
  // waits behind it. Every core then sends requests to other sets in every cycle, and
  // each slice must serve them at no less than 90% of the bank's 500 requests per 1000
  // cycles.
  localparam int HELD_WINDOW = 1500;
  localparam int HELD_FLOOR  = 450;

  task automatic held_reads_wait();
    int       saved_delay  = ack_delay;
    int       saved_jitter = ack_jitter;
    int       saved_credit = credit_delay;
    int       saved_tags   = mix_tags;
    int       saved_shared = mix_read_shared;
    int       saved_unique = mix_read_unique;
    int       saved_evict  = mix_evict_clean;
    bit [7:0] waiting_txn[4];
    longint   at_start[4];
    longint   count;
    top_request t;

    ready_percent = 100;
    ack_delay     = 2;
    ack_jitter    = 0;
    for (int s = 0; s < 4; s++)
      void'(remote_request(line_address(28'h01c_0000, 9'd511, s), OP_READ_UNIQUE, 1));
    wait_idle(1000, "a die takes a line of every slice");

    // The die answers the cores' probes late: the answer's time is set as the probe
    // arrives.
    ack_delay = 2000;
    for (int s = 0; s < 4; s++)
      void'(mesh_request(s, line_address(28'h01c_0000, 9'd511, s), OP_READ_SHARED, 2));
    step(60);
    ack_delay = 12;
    for (int s = 0; s < 4; s++)
      waiting_txn[s] = remote_request(line_address(28'h01c_0000, 9'd511, s), OP_READ_SHARED, 2);
    step(60);

    // The workload's mix on every other set, from the cores alone
    credit_delay    = 1;
    mix_tags        = 0;
    mix_read_shared = 50;
    mix_read_unique = 25;
    mix_evict_clean = 15;
    use_sets(384, 127, 1);
    traffic_on(100, 0);
    step(200);
    foreach (at_start[s])
      at_start[s] = board.served_bank[s][0];
    step(HELD_WINDOW);
    for (int s = 0; s < 4; s++) begin
      t = board.find(10, waiting_txn[s]);
      if (t == null)
        fail($sformatf("bench: slice %0d's held remote read not found", s));
      else if (t.model != null)
        check(!t.model.looked_up,
              $sformatf("bench: slice %0d's held remote read looked up in the window", s));
      count = board.served_bank[s][0] - at_start[s];
      note($sformatf("slice %0d: %0d requests per 1000 cycles served past a held remote read",
                     s, count * 1000 / HELD_WINDOW));
      check(count * 1000 >= HELD_FLOOR * HELD_WINDOW,
            $sformatf("slice %0d: %0d requests per 1000 cycles served while a held read waits, below %0d",
                      s, count * 1000 / HELD_WINDOW, HELD_FLOOR));
    end
    traffic_off();
    wait_idle(3000, "after the held remote reads");

    ack_delay       = saved_delay;
    ack_jitter      = saved_jitter;
    credit_delay    = saved_credit;
    mix_tags        = saved_tags;
    mix_read_shared = saved_shared;
    mix_read_unique = saved_unique;
    mix_evict_clean = saved_evict;
    use_sets(32, 24, 7);
  endtask

  // Outputs refused for long stretches fill the slices' output queues, so lookups stop
  // for room and the request queues fill behind them. Probe credits held back keep
  // probes queued in the slices while responses flow.
  task automatic output_stalls();
    ready_percent = 90;
    ack_delay     = 2;
    ack_jitter    = 6;
    traffic_on(80, 60);
    for (int round = 0; round < 24; round++) begin
      int s = round % 4;
      hold_outputs[s] = 3'(1 + below(7));
      hold_until[s]   = cycle + 30 + below(90);
      if (round % 4 == 1)
        u_partner.probe_hold_until = cycle + 40 + below(80);
      step(35);
    end
    traffic_off();
    wait_idle(3000, "output stalls");
  endtask

  // Three sets of every slice are filled and then evicted by new lines whose
  // invalidations are answered late, so that victims take half of each conflict buffer
  // and reads wait for free entries (interface specification, sections 5.4 and 5.8).
  // The dies fill first and evict only in a set of their own. Mesh and remote requests
  // to one set are kept apart in time because the agent's delay is not specified.
  localparam int VICTIM_READS        = 36;
  localparam int REMOTE_VICTIM_READS = 8;

  task automatic deep_victims();
    int saved_delay  = ack_delay;
    int saved_jitter = ack_jitter;
    bit [8:0] set;

    ready_percent = 100;
    ack_delay     = 2;
    ack_jitter    = 4;
    for (int k = 0; k < 3; k++)
      for (int i = 5; i < 24; i += 6)
        for (int s = 0; s < 4; s++)
          void'(remote_request(line_address(28'h018_0000 + 28'(i), 9'(100 + 3 * k), s),
                               (i % 12 == 5) ? OP_READ_UNIQUE : OP_READ_SHARED, (i + s) % 4));
    wait_idle(2000, "dies take lines of three sets");
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < 24; i++)
        for (int s = 0; s < 4; s++)
          if (i % 6 != 5)
            void'(mesh_request(s, line_address(28'h018_0000 + 28'(i), 9'(100 + 3 * k), s),
                               (i % 3 == 0) ? OP_READ_UNIQUE : OP_READ_SHARED, (i + s) % 8));
    wait_idle(4000, "cores fill three sets");

    // 32 evicting reads take all 64 entries, and the next read of each set waits for
    // two. The second waiting read lands in the queue entry beside the first.
    ack_delay  = 500;
    ack_jitter = 200;
    for (int i = 0; i < VICTIM_READS; i++) begin
      if (i == 32)
        step(300);
      for (int s = 0; s < 4; s++) begin
        set = 9'(100 + 3 * (i % 2));
        void'(mesh_request(s, line_address(28'h019_0000 + 28'(i), set, s),
                           (i % 3 == 1) ? OP_READ_UNIQUE : OP_READ_SHARED, (i + 2 * s) % 8));
      end
    end
    step(20);
    for (int i = 0; i < REMOTE_VICTIM_READS; i++)
      for (int s = 0; s < 4; s++)
        void'(remote_request(line_address(28'h019_0100 + 28'(i), 9'd106, s),
                             (i % 2) ? OP_READ_UNIQUE : OP_READ_SHARED, (i + s) % 4));
    wait_idle(6000, "new lines evict the full sets");
    ack_delay  = saved_delay;
    ack_jitter = saved_jitter;
  endtask

  // Held reads in a full request queue
  // The mesh port fills the queue from one end and the remote port from the other. One
  // port's reads wait on held lines while the other port sends requests to other sets,
  // which must pass them, and requests to the same sets, which must wait behind them
  // (interface specification, section 5.8). The followers take the sets in a rotated
  // order, so that each one waits behind exactly one read of the other port.
  localparam int HELD_LINES = 7;

  task automatic full_queue();
    int saved_delay  = ack_delay;
    int saved_jitter = ack_jitter;

    ready_percent = 100;
    ack_jitter    = 0;
    for (int round = 0; round < 2; round++) begin
      waits_then_passes(1'b1, 9'(300 + 40 * round), 28'h01a_0000 + 28'(round * 64), 4 - round);
      waits_then_passes(1'b0, 9'(320 + 40 * round), 28'h01b_0000 + 28'(round * 64), 4 + round);
    end
    ack_delay  = saved_delay;
    ack_jitter = saved_jitter;
  endtask

  // Request through either port
  function automatic bit [7:0] side_request(bit remote, int slice, bit [41:0] addr, bit [2:0] op,
                                            int number, output int agent);
    if (remote) begin
      agent = 8 + (number + slice) % 4;
      return remote_request(addr, op, agent - 8);
    end
    agent = (number + slice) % 8;
    return mesh_request(slice, addr, op, agent);
  endfunction

  // One port takes the lines, the other reads them with the answers late, and the first
  // port's second reads then wait.
  task automatic waits_then_passes(bit remote_waits, bit [8:0] first_set, bit [27:0] tag_base,
                                   int rotation);
    bit [7:0]   waiting_txn[4][HELD_LINES];
    int         waiting_agent[4][HELD_LINES];
    bit [7:0]   passing_txn[4][HELD_LINES];
    int         passing_agent[4][HELD_LINES];
    int         agent;
    top_request waiting[4][HELD_LINES];
    top_request passing[4][HELD_LINES];
    top_request w;
    top_request p;
    longint     first_waiting;
    longint     start;
    bit [8:0]   set;

    ack_delay = 2;
    for (int i = 0; i < HELD_LINES; i++)
      for (int s = 0; s < 4; s++)
        void'(side_request(remote_waits, s, line_address(tag_base + 28'(i), first_set + 9'(2 * i), s),
                           OP_READ_UNIQUE, i, agent));
    wait_idle(2000, "lines taken before they are held");

    ack_delay = 400;
    for (int i = 0; i < HELD_LINES; i++)
      for (int s = 0; s < 4; s++)
        void'(side_request(!remote_waits, s, line_address(tag_base + 28'(i), first_set + 9'(2 * i), s),
                           OP_READ_SHARED, i + 1, agent));
    step(80);

    // Second reads of the held lines
    for (int i = 0; i < HELD_LINES; i++)
      for (int s = 0; s < 4; s++) begin
        waiting_txn[s][i] = side_request(remote_waits, s,
                                         line_address(tag_base + 28'(i), first_set + 9'(2 * i), s),
                                         OP_READ_SHARED, i + 2, agent);
        waiting_agent[s][i] = agent;
      end
    step(60);

    // Reads of other sets, then one read of every waiting set with another tag
    for (int i = 0; i < HELD_LINES; i++)
      for (int s = 0; s < 4; s++) begin
        passing_txn[s][i] = side_request(!remote_waits, s,
                                         line_address(tag_base + 28'h20 + 28'(i),
                                                      first_set + 9'(2 * i + 1), s),
                                         OP_READ_SHARED, i + 3, agent);
        passing_agent[s][i] = agent;
      end
    step(60);
    for (int i = 0; i < HELD_LINES; i++) begin
      set = first_set + 9'(2 * ((i + rotation) % HELD_LINES));
      for (int s = 0; s < 4; s++)
        void'(side_request(!remote_waits, s, line_address(tag_base + 28'h10 + 28'(i), set, s),
                           OP_READ_SHARED, i + 4, agent));
    end

    // The scoreboard drops finished requests after a while, so the handles are taken now.
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < HELD_LINES; i++) begin
        start = cycle;
        do begin
          waiting[s][i] = board.find(waiting_agent[s][i], waiting_txn[s][i]);
          passing[s][i] = board.find(passing_agent[s][i], passing_txn[s][i]);
          if (waiting[s][i] == null || passing[s][i] == null)
            step(1);
        end while ((waiting[s][i] == null || passing[s][i] == null) && cycle - start < 1000);
      end
    wait_idle(3000, "requests wait behind and pass held reads");

    for (int s = 0; s < 4; s++) begin
      first_waiting = -1;
      for (int i = 0; i < HELD_LINES; i++) begin
        w = waiting[s][i];
        if (w == null || w.model == null) begin
          fail($sformatf("slice %0d: waiting read %0d not found", s, i));
          continue;
        end
        if (first_waiting < 0 || w.model.first_valid < first_waiting)
          first_waiting = w.model.first_valid;
      end
      for (int i = 0; i < HELD_LINES; i++) begin
        p = passing[s][i];
        if (p == null || p.model == null) begin
          fail($sformatf("slice %0d: passing read %0d not found", s, i));
          continue;
        end
        check(p.model.first_valid < first_waiting,
              $sformatf("slice %0d: read of another set answered at cycle %0d, after the first held read at %0d",
                        s, p.model.first_valid, first_waiting));
      end
    end
  endtask

  // ======================================================================
  // Run: sustained workload
  // ======================================================================

  localparam int WORKLOAD_GOAL = 900;

  task automatic run_workload();
    longint window = 10000;
    longint at_start[4][2];
    longint empty;
    longint refused;
    longint count;
    longint least;
    longint total = 0;
    int     load = 100;

    // The conditions of the throughput goal: every source offers a request in every
    // cycle, lines are uniform over all sets with random tags, 75% of requests are
    // reads (50% read shared, 25% read unique, 15% evict clean, 10% evict dirty),
    // every core and die answers 12 cycles after a message, and every output is
    // always ready. The figure is the bank with the fewest operations, each request
    // served being one lookup and one update of its bank.
    ready_percent   = 100;
    ack_delay       = 12;
    ack_jitter      = 0;
    credit_delay    = 1;
    mix_tags        = 0;
    mix_read_shared = 50;
    mix_read_unique = 25;
    mix_evict_clean = 15;
    use_sets(0, 512, 1);
    foreach (at_start[s, b])
      at_start[s][b] = board.served_bank[s][b];
    empty   = g_port[0].u_port.cycles_empty + g_port[1].u_port.cycles_empty +
              g_port[2].u_port.cycles_empty + g_port[3].u_port.cycles_empty;
    refused = g_port[0].u_port.cycles_refused + g_port[1].u_port.cycles_refused +
              g_port[2].u_port.cycles_refused + g_port[3].u_port.cycles_refused;
    // +load lowers the offered load below the goal's conditions, to see the floor fail.
    void'($value$plusargs("load=%d", load));
    traffic_on(load, load);
    step(int'(window));
    traffic_off();
    empty   = g_port[0].u_port.cycles_empty + g_port[1].u_port.cycles_empty +
              g_port[2].u_port.cycles_empty + g_port[3].u_port.cycles_empty - empty;
    refused = g_port[0].u_port.cycles_refused + g_port[1].u_port.cycles_refused +
              g_port[2].u_port.cycles_refused + g_port[3].u_port.cycles_refused - refused;
    note($sformatf("workload: mesh ports offered no request in %0d and were refused in %0d of %0d port cycles",
                   empty, refused, 4 * window));

    least = window;
    foreach (at_start[s, b]) begin
      if (b >= BANKS_PER_SLICE)
        continue;
      count = board.served_bank[s][b] - at_start[s][b];
      total += count;
      least = (count < least) ? count : least;
    end
    note($sformatf("workload: %0d requests served in %0d cycles (%0d mesh, %0d remote), %0d in the least loaded of %0d banks, mean %0d operations per 1000 cycles per bank",
                   total, window, board.served_mesh, board.served_d2d, least,
                   4 * BANKS_PER_SLICE, (total * 2 * 1000) / (window * 4 * BANKS_PER_SLICE)));
    $display("FIGURE bank_ops_per_kcycle %0d", (least * 2 * 1000) / window);

    // A bank takes one operation per cycle, so more than 1000 means more banks than
    // the count the figure is divided by.
    check(least * 2 <= window,
          $sformatf("workload: %0d operations per 1000 cycles exceed one bank's ceiling, so the filter has more than %0d lookup banks per slice",
                    (least * 2 * 1000) / window, BANKS_PER_SLICE));

    // Throughput goal of the probe filter specification, section 4.8
    check(least * 2 * 1000 >= WORKLOAD_GOAL * window,
          $sformatf("workload: %0d operations per 1000 cycles in the least loaded bank, below the goal of %0d",
                    (least * 2 * 1000) / window, WORKLOAD_GOAL));
    wait_idle(3000, "after the workload");
  endtask

  // ======================================================================
  // Run: victim eligibility by held line address
  // ======================================================================

  // Outputs logged at a slice's mesh port
  function automatic int find_probe(int slice, bit [41:0] addr, bit victim, longint after);
    foreach (output_log[slice][i]) begin
      taken_output_t o = output_log[slice][i];
      if (o.channel == OUTPUT_PROBE && o.first_valid >= after &&
          o.data[41:5] == addr[41:5] && o.data[75] == victim)
        return i;
    end
    return -1;
  endfunction

  function automatic int find_command(int slice, bit [41:0] addr, int agent, longint after);
    foreach (output_log[slice][i]) begin
      taken_output_t o = output_log[slice][i];
      if (o.channel == OUTPUT_BANK && o.first_valid >= after && o.data[2:0] <= BANK_WRITE_ALLOC &&
          o.data[11:3] == addr[13:5] && o.data[19:16] == agent)
        return i;
    end
    return -1;
  endfunction

  // Cycles from a request's transfer at the top to the first valid cycle of a logged
  // output, or -1.
  function automatic int output_delay(int slice, int agent, bit [7:0] txn, int channel,
                                      bit [41:0] addr, bit victim);
    top_request t = board.find(agent, txn);
    int         index;
    if (t == null || t.model == null)
      return -1;
    if (channel == OUTPUT_PROBE)
      index = find_probe(slice, addr, victim, t.model.accepted);
    else
      index = find_command(slice, addr, agent, t.model.accepted);
    if (index < 0)
      return -1;
    return int'(output_log[slice][index].first_valid - t.model.accepted);
  endfunction

  // An entry whose previous line is still held as a victim is eligible once its own line
  // is free (interface specification, section 5.4). Reads of 24 lines fill one set and
  // keep their completions back. One completion frees line X, a read of N evicts X and
  // its victim invalidation is left unanswered, and N's completion goes at once. A read of
  // M must then evict N without waiting for X, so its first probe, N's victim
  // invalidation, follows the transfer as soon as that of an uncontended read
  // (section 5.9), the top's port stages included.
  localparam int ELIGIBLE_SLICE = 1;
  localparam int ELIGIBLE_SET   = 377;
  localparam int ELIGIBLE_WAIT  = 300;

  task automatic run_eligibility();
    int        slice = ELIGIBLE_SLICE;
    bit [41:0] other = line_address(28'h021_1000, 9'(ELIGIBLE_SET + 1), slice);
    bit [41:0] lines[24];
    bit [41:0] freed;
    bit [41:0] newest;
    bit [41:0] last;
    bit [7:0]  txn;
    int        bank_delay;
    int        probe_delay;
    int        delay;
    int        granted;
    longint    start;

    ready_percent = 100;
    ack_delay     = 2;
    ack_jitter    = 0;
    log_outputs[slice] = 1'b1;

    // Path latency from uncontended reads of another set
    txn = mesh_request(slice, other, OP_READ_SHARED, 7);
    wait_idle(500, "eligibility: uncontended fill");
    bank_delay = output_delay(slice, 7, txn, OUTPUT_BANK, other, 1'b0);
    txn = mesh_request(slice, other, OP_READ_UNIQUE, 0);
    wait_idle(500, "eligibility: uncontended invalidation");
    probe_delay = output_delay(slice, 0, txn, OUTPUT_PROBE, other, 1'b0);
    note($sformatf("eligibility: uncontended read, fill %0d and probe %0d cycles after the transfer at the top",
                   bank_delay, probe_delay));
    check(bank_delay > 0 && probe_delay > 0, "eligibility: no output of an uncontended read seen");

    // A full set of held lines
    hold_answers[slice] = 1'b1;
    for (int i = 0; i < 24; i++) begin
      lines[i] = line_address(28'h021_0000 + 28'(i), 9'(ELIGIBLE_SET), slice);
      void'(mesh_request(slice, lines[i], OP_READ_SHARED, i % 6));
    end
    start = cycle;
    do begin
      step(1);
      granted = 0;
      foreach (lines[i])
        granted += held_answers(slice, ACK_COMPLETION, lines[i]);
    end while (granted < 24 && cycle - start < 1000);
    check(granted == 24, $sformatf("eligibility: %0d of 24 reads of the set granted", granted));

    // X is freed, N takes its entry and N's completion follows at once
    freed = lines[9];
    check(release_answers(slice, ACK_COMPLETION, freed) == 1,
          "eligibility: completion of line X not held by the cores");
    step(40);
    newest = line_address(28'h021_0100, 9'(ELIGIBLE_SET), slice);
    void'(mesh_request(slice, newest, OP_READ_SHARED, 6));
    start = cycle;
    while (release_answers(slice, ACK_COMPLETION, newest) == 0 && cycle - start < 500)
      step(1);
    check(find_probe(slice, freed, 1'b1, 0) >= 0,
          "eligibility: read of N sent no victim invalidation of X");
    step(40);

    // M may evict N at once
    last = line_address(28'h021_0101, 9'(ELIGIBLE_SET), slice);
    txn  = mesh_request(slice, last, OP_READ_SHARED, 7);
    start = cycle;
    while (find_probe(slice, newest, 1'b1, start) < 0 && cycle - start < ELIGIBLE_WAIT)
      step(1);
    delay = output_delay(slice, 7, txn, OUTPUT_PROBE, newest, 1'b1);
    if (delay < 0) begin
      fail($sformatf("eligibility: read of M sent no victim invalidation of N within %0d cycles while X's victim invalidation was unanswered",
                     ELIGIBLE_WAIT));
    end else begin
      note($sformatf("eligibility: read of M, victim invalidation of N %0d cycles after the transfer",
                     delay));
      check(delay <= probe_delay,
            $sformatf("eligibility: read of M sent the victim invalidation of N %0d cycles after its transfer, later than the %0d of an uncontended read",
                      delay, probe_delay));
    end

    // X's victim invalidation answered first, then every other answer
    void'(release_answers(slice, ACK_PROBE, freed));
    step(40);
    if (delay < 0)
      note($sformatf("eligibility: read of M, victim invalidation of N %0d cycles after the transfer, once X's victim invalidation was answered",
                     output_delay(slice, 7, txn, OUTPUT_PROBE, newest, 1'b1)));
    hold_answers[slice] = 1'b0;
    release_all_answers(slice);
    wait_idle(3000, "eligibility: every answer released");
    log_outputs[slice] = 1'b0;
    check_registers("after the eligibility cases");
  endtask

  // ======================================================================
  // Run: broadcast mode keeps the directory
  // ======================================================================

  // Line versions at one slice
  // The filter carries no data, so the version that an agent receives is followed from
  // the ports. A probed unique holder sends its copy to the requester, and the data bank
  // moves versions between agents, its ways and memory as its commands say. Only mesh
  // probes are logged, so no die holds a tracked line when it is probed. A copy lost to
  // an invalidation or an eviction may still supply data in the same step, and is gone
  // from the next one.
  localparam int COPY_NONE     = 0;
  localparam int COPY_SHARED   = 1;
  localparam int COPY_UNIQUE   = 2;
  localparam int COPY_MODIFIED = 3;

  string     version_case;
  int        tracked_slice;
  int        replayed;
  int        copy_state     [12][bit [36:0]];
  int        copy_version   [12][bit [36:0]];
  bit        copy_lost      [12][bit [36:0]];
  int        received       [12][bit [36:0]];
  int        deliveries     [12][bit [36:0]];
  int        memory_version [bit [36:0]];
  int        way_version    [bit [12:0]];
  bit [36:0] way_line       [bit [12:0]];
  bit [31:0] command_beats[$];
  response_t grants[$];

  function automatic string line_text(bit [36:0] line);
    return $sformatf("%h", {line, FILTER_INDEX, 2'(tracked_slice)});
  endfunction

  function automatic int state_of(int agent, bit [36:0] line);
    return copy_state[agent].exists(line) ? copy_state[agent][line] : COPY_NONE;
  endfunction

  function automatic bit lost(int agent, bit [36:0] line);
    return copy_lost[agent].exists(line) && copy_lost[agent][line];
  endfunction

  function automatic void deliver(int agent, bit [36:0] line, int version);
    int count = deliveries[agent].exists(line) ? deliveries[agent][line] : 0;
    if (count > 0)
      fail($sformatf("%s: agent %0d receives line %s from two sources", version_case, agent,
                     line_text(line)));
    deliveries[agent][line] = count + 1;
    received[agent][line]   = version;
  endfunction

  function automatic int supply(int agent, bit [36:0] line, string command);
    if (state_of(agent, line) == COPY_NONE) begin
      fail($sformatf("%s: %s from agent %0d, which holds no copy of line %s", version_case,
                     command, agent, line_text(line)));
      return -1;
    end
    return copy_version[agent][line];
  endfunction

  function automatic void grant_copy(int agent, bit [36:0] line, bit exclusive);
    for (int other = 0; other < 12; other++) begin
      int state = state_of(other, line);
      if (other == agent || state == COPY_NONE || lost(other, line))
        continue;
      if (exclusive)
        fail($sformatf("%s: line %s granted unique to agent %0d while agent %0d holds it",
                       version_case, line_text(line), agent, other));
      else if (state >= COPY_UNIQUE)
        fail($sformatf("%s: line %s granted shared to agent %0d while agent %0d holds it unique",
                       version_case, line_text(line), agent, other));
    end
    if (!deliveries[agent].exists(line)) begin
      fail($sformatf("%s: line %s granted to agent %0d, which received no data", version_case,
                     line_text(line), agent));
      received[agent][line] = -1;
    end
    copy_state[agent][line]   = exclusive ? COPY_UNIQUE : COPY_SHARED;
    copy_version[agent][line] = received[agent][line];
    copy_lost[agent][line]    = 1'b0;
  endfunction

  function automatic void drop_copy(int agent, bit [36:0] line);
    if (state_of(agent, line) != COPY_NONE)
      copy_lost[agent][line] = 1'b1;
  endfunction

  function automatic void replay_probe(bit [95:0] data);
    bit [36:0] line      = data[41:5];
    bit        bcast     = data[62];
    int        requester = int'(data[66:63]);
    bit        victim    = data[75];
    for (int agent = 0; agent < 8; agent++) begin
      int state = state_of(agent, line);
      if (!data[44 + agent])
        continue;
      if (!bcast && (state == COPY_NONE || lost(agent, line)))
        fail($sformatf("%s: probe of line %s to agent %0d, which holds no copy", version_case,
                       line_text(line), agent));
      if (state == COPY_NONE || lost(agent, line))
        continue;
      if (state >= COPY_UNIQUE && !victim)
        deliver(requester, line, copy_version[agent][line]);
      if (data[43:42] == PROBE_INVALIDATE)
        copy_lost[agent][line] = 1'b1;
      else
        copy_state[agent][line] = COPY_SHARED;
    end
  endfunction

  function automatic void replay_response(bit [63:0] data);
    response_t r = unpack_response(data);
    if (r.kind == RSP_GRANT_SHARED || r.kind == RSP_GRANT_UNIQUE)
      grants.push_back(r);
    else
      drop_copy(r.agent, r.addr[41:5]);
  endfunction

  function automatic void replay_command();
    bit [31:0] first = command_beats[0];
    bit [2:0]  op    = first[2:0];
    bit [12:0] slot  = {first[11:3], first[15:12]};
    int        agent = int'(first[19:16]);
    bit        known = way_line.exists(slot);
    bit [36:0] line;

    if ((op == BANK_READ || op == BANK_WRITE || first[28]) && !known) begin
      fail($sformatf("%s: data-bank command %h names way %0d of set %0d, which holds no line",
                     version_case, first, slot[3:0], slot[12:4]));
      return;
    end
    if (command_beats.size() > 1)
      line = {command_beats[1][30:3], first[11:3]};
    case (op)
      BANK_READ:
        deliver(agent, way_line[slot], way_version[slot]);
      BANK_WRITE:
        way_version[slot] = supply(agent, way_line[slot], "write");
      BANK_FILL, BANK_WRITE_ALLOC: begin
        if (first[28])
          memory_version[way_line[slot]] = way_version[slot];
        way_line[slot] = line;
        if (op == BANK_FILL) begin
          way_version[slot] = memory_version.exists(line) ? memory_version[line] : 0;
          deliver(agent, line, way_version[slot]);
        end else begin
          way_version[slot] = supply(agent, line, "write-allocate");
        end
      end
      default:
        memory_version[line] = supply(agent, line, "memory write");
    endcase
  endfunction

  function automatic void replay_beat(bit [31:0] beat);
    bit [2:0] op;
    int       length;
    command_beats.push_back(beat);
    op     = command_beats[0][2:0];
    length = (op == BANK_READ || op == BANK_WRITE) ? 1 :
             (op == 3'd6 || !command_beats[0][28]) ? 2 : 3;
    if (command_beats.size() < length)
      return;
    replay_command();
    command_beats.delete();
  endfunction

  function automatic void replay_outputs();
    while (replayed < output_log[tracked_slice].size()) begin
      taken_output_t o = output_log[tracked_slice][replayed];
      replayed++;
      if (o.channel == OUTPUT_PROBE)
        replay_probe(o.data);
      else if (o.channel == OUTPUT_RESPONSE)
        replay_response(o.data[63:0]);
      else
        replay_beat(o.data[31:0]);
    end
  endfunction

  // End of a step. A grant and the read that serves it can leave in one cycle, so grants
  // are judged once the step's data have been seen. Lost copies are then gone.
  function automatic void end_step();
    foreach (grants[i])
      grant_copy(grants[i].agent, grants[i].addr[41:5], grants[i].kind == RSP_GRANT_UNIQUE);
    grants.delete();
    for (int agent = 0; agent < 12; agent++) begin
      bit [36:0] line;
      if (copy_lost[agent].first(line))
        do
          if (copy_lost[agent][line]) begin
            copy_state[agent][line] = COPY_NONE;
            copy_lost[agent][line]  = 1'b0;
          end
        while (copy_lost[agent].next(line));
      deliveries[agent].delete();
    end
  endfunction

  task automatic version_step(string where);
    wait_idle(1000, {version_case, ": ", where});
    replay_outputs();
    end_step();
  endtask

  function automatic void core_write(int agent, bit [41:0] addr, int version);
    bit [36:0] line = addr[41:5];
    if (state_of(agent, line) < COPY_UNIQUE) begin
      fail($sformatf("bench: %s: agent %0d writes line %s, which it does not hold unique",
                     version_case, agent, line_text(line)));
      return;
    end
    copy_state[agent][line]   = COPY_MODIFIED;
    copy_version[agent][line] = version;
  endfunction

  function automatic void expect_version(int agent, bit [41:0] addr, int version, string what);
    bit [36:0] line = addr[41:5];
    int        seen = received[agent].exists(line) ? received[agent][line] : -1;
    check(seen == version, $sformatf("%s: %s: agent %0d received version %0d of line %s, expected %0d",
                                     version_case, what, agent, seen, line_text(line), version));
  endfunction

  // With CONTROL bit 0 set, every read probes every agent but the requester, and the
  // directory is still looked up and updated as in directed mode (interface
  // specification, sections 4 and 5.6). Every step below waits for an idle filter.
  localparam int BROADCAST_SLICE = 2;

  task automatic run_broadcast();
    ready_percent = 100;
    ack_delay     = 2;
    ack_jitter    = 0;
    tracked_slice = BROADCAST_SLICE;
    log_outputs[BROADCAST_SLICE] = 1'b1;

    broadcast_downgrade();
    mode_change_holder();
    mode_change_eviction();
    broadcast_stale_eviction();

    log_outputs[BROADCAST_SLICE] = 1'b0;
    check_registers("after the broadcast cases");
  endtask

  // A downgraded modified owner's data are written into the cache, so a third reader
  // served by the data bank sees them.
  task automatic broadcast_downgrade();
    bit [41:0] line = line_address(28'h022_0000, 9'd390, BROADCAST_SLICE);
    version_case = "broadcast downgrade";
    write_control(2'b01);
    step(8);
    void'(mesh_request(BROADCAST_SLICE, line, OP_READ_UNIQUE, 1));
    version_step("agent 1 reads unique");
    core_write(1, line, 1);
    void'(mesh_request(BROADCAST_SLICE, line, OP_READ_SHARED, 2));
    version_step("agent 2 reads shared");
    expect_version(2, line, 1, "reader of the modified line");
    void'(mesh_request(BROADCAST_SLICE, line, OP_READ_SHARED, 3));
    version_step("agent 3 reads shared");
    expect_version(3, line, 1, "third reader");
    write_control(2'b00);
    step(8);
  endtask

  // A holder from broadcast mode is invalidated by a read unique after the mode is
  // turned off.
  task automatic mode_change_holder();
    bit [41:0] line = line_address(28'h022_0001, 9'd392, BROADCAST_SLICE);
    version_case = "mode change, holder";
    write_control(2'b01);
    step(8);
    void'(mesh_request(BROADCAST_SLICE, line, OP_READ_SHARED, 1));
    version_step("agent 1 reads shared in broadcast mode");
    write_control(2'b00);
    step(8);
    void'(mesh_request(BROADCAST_SLICE, line, OP_READ_UNIQUE, 2));
    version_step("agent 2 reads unique in directed mode");
    check(state_of(1, line[41:5]) == COPY_NONE,
          $sformatf("%s: agent 1 still holds line %h after agent 2's unique grant", version_case,
                    line));
  endtask

  // An eviction in broadcast mode leaves no holder in the directory, so a later directed
  // read probes nobody and reads the written way.
  task automatic mode_change_eviction();
    bit [41:0] line = line_address(28'h022_0002, 9'd394, BROADCAST_SLICE);
    version_case = "mode change, eviction";
    void'(mesh_request(BROADCAST_SLICE, line, OP_READ_UNIQUE, 1));
    version_step("agent 1 reads unique in directed mode");
    core_write(1, line, 1);
    write_control(2'b01);
    step(8);
    void'(mesh_request(BROADCAST_SLICE, line, OP_EVICT_DIRTY, 1));
    version_step("agent 1 evicts dirty in broadcast mode");
    write_control(2'b00);
    step(8);
    void'(mesh_request(BROADCAST_SLICE, line, OP_READ_SHARED, 2));
    version_step("agent 2 reads shared in directed mode");
    expect_version(2, line, 1, "reader after the eviction");
  endtask

  // A dirty eviction that lost its line to a die before its lookup is stale and writes
  // nothing (section 5.3). Agent 1's eviction is sent only after die 1 has taken the line
  // from its writeback buffer, written it and evicted it.
  task automatic broadcast_stale_eviction();
    bit [41:0] line = line_address(28'h022_0003, 9'd396, BROADCAST_SLICE);
    version_case = "broadcast stale eviction";
    write_control(2'b01);
    step(8);
    void'(mesh_request(BROADCAST_SLICE, line, OP_READ_UNIQUE, 1));
    version_step("agent 1 reads unique");
    core_write(1, line, 1);

    void'(remote_request(line, OP_READ_UNIQUE, 1));
    wait_idle(1000, {version_case, ": die 1 reads unique"});
    replay_outputs();
    grant_copy(9, line[41:5], 1'b1);
    end_step();
    core_write(9, line, 2);
    void'(remote_request(line, OP_EVICT_DIRTY, 1));
    wait_idle(1000, {version_case, ": die 1 evicts dirty"});
    replay_outputs();
    drop_copy(9, line[41:5]);
    end_step();

    void'(mesh_request(BROADCAST_SLICE, line, OP_EVICT_DIRTY, 1));
    version_step("agent 1's late eviction");
    void'(mesh_request(BROADCAST_SLICE, line, OP_READ_SHARED, 3));
    version_step("agent 3 reads shared");
    expect_version(3, line, 2, "reader after the die's eviction");
    write_control(2'b00);
    step(8);
  endtask

  // ======================================================================
  // Main
  // ======================================================================

  string  test_name = "traffic";
  int     seed = 1;
  longint watchdog_cycles = 30000;
  bit     keep_going;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose    = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    seed_rng(seed);
    use_sets(32, 24, 7);
    traffic_off();
    ready_percent = 70;
    ack_delay     = 2;
    ack_jitter    = 6;

    // The probe run keeps the partner short of credits, so that probes wait for them.
    if (test_name == "probes") begin
      u_partner.initial_credits = 1;
      credit_delay              = 20;
    end

    start_up();
    case (test_name)
      "registers":  run_registers();
      "traffic":    run_traffic();
      "remote":     run_remote();
      "probes":     run_probes();
      "same_addr":  run_same_address();
      "errors":     run_errors();
      "link_reset": run_link_reset();
      "resets":     run_resets();
      "test_mode":  run_test_mode();
      "stalls":     run_stalls();
      "workload":   run_workload();
      "eligibility": run_eligibility();
      "broadcast":  run_broadcast();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    longint lookups;
    longint victims;
    longint tag_beats;
    longint corrected;
    longint broadcasts;
    longint forced;

    traffic_off();
    wait_idle(4000, "end of run");
    check(board.outstanding() == 0, "requests left open at the end");
    $display("RESULT test=%s seed=%0d cycles=%0d checks=%0d served=%0d (mesh %0d, remote %0d)",
             test_name, seed, cycle, checks, board.served, board.served_mesh,
             board.served_d2d);
    foreach (board.model[s]) begin
      lookups    += board.model[s].lookups;
      victims    += board.model[s].directory_victims;
      tag_beats  += board.model[s].victim_beats;
      corrected  += board.model[s].ce_min;
      broadcasts += board.model[s].ue_count;
      forced     += board.model[s].forced_choices;
    end
    $display("RESULT lookups=%0d directory_victims=%0d victim_tag_beats=%0d corrected=%0d uncorrectable=%0d forced_victim_choices=%0d",
             lookups, victims, tag_beats, corrected, broadcasts, forced);
    if (failures > 0)
      $display("BENCH FAIL %0d failures", failures);
    else
      $display("BENCH PASS");
    $finish(0);
  endtask

  // Watchdog, and an early end once something has failed
  initial begin
    // The errors run with +saturate fills the error counters.
    if ($test$plusargs("saturate"))
      watchdog_cycles = 180000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    forever begin
      step(64);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        board.report_outstanding();
      end
      if (failures > 0 && !keep_going) begin
        step(64);
        board.report_outstanding();
        $display("BENCH FAIL %0d failures", failures);
        $finish(0);
      end
    end
  end

endmodule
