// ----------------------------------------------------------------------
// pf_slice_tb.sv    Self-checking testbench of the slice
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module pf_slice_tb;

  import pf_slice_ref_pkg::*;
  import slice_bench_pkg::*;

  // Lookup banks of the slice, from +lookup_banks: the bench leaves
  // LOOKUP_BANKS at its default of one, and the make fragment builds two
  // from a copy of the RTL.
  int             banks;

  // ----------------------------------------------------------------------
  // Slice ports
  // ----------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  logic        mesh_req_valid;
  wire         mesh_req_ready;
  logic [95:0] mesh_req_data;
  wire         mesh_probe_valid;
  logic        mesh_probe_ready;
  wire  [95:0] mesh_probe_data;
  logic        mesh_rsp_in_valid;
  wire         mesh_rsp_in_ready;
  logic [63:0] mesh_rsp_in_data;
  wire         mesh_rsp_out_valid;
  logic        mesh_rsp_out_ready;
  wire  [63:0] mesh_rsp_out_data;

  logic        d2d_req_valid;
  wire         d2d_req_ready;
  logic [95:0] d2d_req_data;
  wire         d2d_probe_valid;
  logic        d2d_probe_ready;
  wire  [95:0] d2d_probe_data;
  logic        d2d_rsp_in_valid;
  wire         d2d_rsp_in_ready;
  logic [63:0] d2d_rsp_in_data;
  wire         d2d_rsp_out_valid;
  logic        d2d_rsp_out_ready;
  wire  [63:0] d2d_rsp_out_data;

  wire         bank_cmd_valid;
  logic        bank_cmd_ready;
  wire  [31:0] bank_cmd_data;

  logic        config_broadcast;
  wire         status_ready;
  wire         status_ce;
  wire         status_ue;
  wire         status_stray;

  pf_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mesh_req_valid     (mesh_req_valid),
    .mesh_req_ready     (mesh_req_ready),
    .mesh_req_data      (mesh_req_data),
    .mesh_probe_valid   (mesh_probe_valid),
    .mesh_probe_ready   (mesh_probe_ready),
    .mesh_probe_data    (mesh_probe_data),
    .mesh_rsp_in_valid  (mesh_rsp_in_valid),
    .mesh_rsp_in_ready  (mesh_rsp_in_ready),
    .mesh_rsp_in_data   (mesh_rsp_in_data),
    .mesh_rsp_out_valid (mesh_rsp_out_valid),
    .mesh_rsp_out_ready (mesh_rsp_out_ready),
    .mesh_rsp_out_data  (mesh_rsp_out_data),
    .d2d_req_valid      (d2d_req_valid),
    .d2d_req_ready      (d2d_req_ready),
    .d2d_req_data       (d2d_req_data),
    .d2d_probe_valid    (d2d_probe_valid),
    .d2d_probe_ready    (d2d_probe_ready),
    .d2d_probe_data     (d2d_probe_data),
    .d2d_rsp_in_valid   (d2d_rsp_in_valid),
    .d2d_rsp_in_ready   (d2d_rsp_in_ready),
    .d2d_rsp_in_data    (d2d_rsp_in_data),
    .d2d_rsp_out_valid  (d2d_rsp_out_valid),
    .d2d_rsp_out_ready  (d2d_rsp_out_ready),
    .d2d_rsp_out_data   (d2d_rsp_out_data),
    .bank_cmd_valid     (bank_cmd_valid),
    .bank_cmd_ready     (bank_cmd_ready),
    .bank_cmd_data      (bank_cmd_data),
    .config_broadcast   (config_broadcast),
    .status_ready       (status_ready),
    .status_ce          (status_ce),
    .status_ue          (status_ue),
    .status_stray       (status_stray)
  );

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  // output channels: bank command, mesh and d2d probes, mesh and d2d responses
  localparam int OUT_BANK  = 0;
  localparam int OUT_PROBE = 1;
  localparam int OUT_RSP   = 3;
  localparam int OUTPUTS   = 5;

  string          test_name;
  string          only_case;
  longint         seed;
  real            period_ns;
  real            quarter_ns;
  longint         cycle;
  longint         max_cycles;
  int             max_failures;
  int             failure_count;

  pf_slice_ref    model;
  data_tracker    tracker;
  traffic_config  settings;
  bench_random    random;
  traffic_source  source;
  txn_pool        txns;
  ack_queue       acks [2];

  // driven values
  bit             drive_rst_n;
  bit             req_valid [2];
  bit [95:0]      req_data  [2];
  bit             ack_valid [2];
  bit [63:0]      ack_data  [2];
  bit             out_ready [OUTPUTS];
  int             stall_left [OUTPUTS];

  // sampled just before each rising edge
  logic           s_req_ready [2];
  logic           s_ack_ready [2];
  logic           s_out_valid [OUTPUTS];
  logic [95:0]    s_out_data  [OUTPUTS];
  logic           s_status_ready;
  logic           s_status_ce;
  logic           s_status_ue;
  logic           s_status_stray;

  // output monitors
  bit             last_valid [OUTPUTS];
  bit [95:0]      last_data  [OUTPUTS];
  bit             last_taken [OUTPUTS];
  longint         item_start [OUTPUTS];

  // reset and clearing
  bit             want_reset;
  int             reset_edges;
  bit             judged;
  longint         release_edge;
  bit             ready_seen;

  // status pulses
  longint         seen_ce;
  longint         seen_ue;
  longint         seen_stray;

  // requests
  planned_request planned [2][$];
  bit             traffic_on;
  ref_request     outstanding[$];
  longint         last_accept_edge [2];
  longint         last_progress;
  bit             request_backpressure [2];
  longint         refused_cycles [2];
  int             first_cycle_checks;
  int             stalls;
  longint         responses_seen [2];

  // responder hooks for directed cases
  int             stray_after_grant_agent = -1;
  bit             duplicate_probe_ack;
  int             entry_completion_extra [int];

  // port observations of the waiting run: the last request taken on each
  // port, the cycle of the last acknowledgement of each kind taken for each
  // conflict buffer entry, and the cycles of the status_ce pulses
  ref_request     last_request [2];
  longint         ack_edge [2][64];
  longint         ce_edges [$];

  // probes and first command beats taken, for the checks of single cases
  typedef struct {
    longint    cycle;
    int        port;
    bit [95:0] word;
  } seen_output;
  seen_output     probe_log[$];
  seen_output     command_log[$];
  bit             command_first = 1'b1;
  int             command_left;

  // ----------------------------------------------------------------------
  // Failure reporting
  // ----------------------------------------------------------------------

  function automatic void bench_fail(string reason);
    failure_count++;
    $display("BENCH FAIL %s (cycle %0d, test %s)", reason, cycle, test_name);
    if (failure_count >= max_failures) begin
      $display("BENCH FAIL %0d failures", failure_count);
      $finish;
    end
  endfunction

  function automatic void take_model_failures();
    while (model.failures.size() > 0)
      bench_fail(model.failures.pop_front());
    while (tracker.failures.size() > 0)
      bench_fail(tracker.failures.pop_front());
  endfunction

  // ----------------------------------------------------------------------
  // Sampling and driving
  // ----------------------------------------------------------------------

  function automatic void sample_ports();
    s_req_ready[0]           = mesh_req_ready;
    s_req_ready[1]           = d2d_req_ready;
    s_ack_ready[0]           = mesh_rsp_in_ready;
    s_ack_ready[1]           = d2d_rsp_in_ready;
    s_out_valid[OUT_BANK]    = bank_cmd_valid;
    s_out_data[OUT_BANK]     = {64'h0, bank_cmd_data};
    s_out_valid[OUT_PROBE]   = mesh_probe_valid;
    s_out_data[OUT_PROBE]    = mesh_probe_data;
    s_out_valid[OUT_PROBE+1] = d2d_probe_valid;
    s_out_data[OUT_PROBE+1]  = d2d_probe_data;
    s_out_valid[OUT_RSP]     = mesh_rsp_out_valid;
    s_out_data[OUT_RSP]      = {32'h0, mesh_rsp_out_data};
    s_out_valid[OUT_RSP+1]   = d2d_rsp_out_valid;
    s_out_data[OUT_RSP+1]    = {32'h0, d2d_rsp_out_data};
    s_status_ready           = status_ready;
    s_status_ce              = status_ce;
    s_status_ue              = status_ue;
    s_status_stray           = status_stray;
  endfunction

  function automatic void apply_inputs();
    rst_n              = drive_rst_n;
    mesh_req_valid     = req_valid[0];
    mesh_req_data      = req_data[0];
    d2d_req_valid      = req_valid[1];
    d2d_req_data       = req_data[1];
    mesh_rsp_in_valid  = ack_valid[0];
    mesh_rsp_in_data   = ack_data[0];
    d2d_rsp_in_valid   = ack_valid[1];
    d2d_rsp_in_data    = ack_data[1];
    bank_cmd_ready     = out_ready[OUT_BANK];
    mesh_probe_ready   = out_ready[OUT_PROBE];
    d2d_probe_ready    = out_ready[OUT_PROBE+1];
    mesh_rsp_out_ready = out_ready[OUT_RSP];
    d2d_rsp_out_ready  = out_ready[OUT_RSP+1];
  endfunction

  function automatic bit [95:0] idle_word();
    return {random.next()[31:0], random.next()};
  endfunction

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  function automatic void forget_traffic();
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 1'b0;
      ack_valid[p] = 1'b0;
      acks[p].items.delete();
    end
    for (int c = 0; c < OUTPUTS; c++) begin
      last_valid[c] = 1'b0;
      last_taken[c] = 1'b0;
    end
    outstanding.delete();
    txns.clear();
    model.reset();
    tracker.clear();
    command_first = 1'b1;
  endfunction

  function automatic void reset_edge();
    reset_edges++;

    // Readies must be low as soon as rst_n is, so that nothing is taken on
    // the edge that resets the slice; valids may take that one edge.
    if (judged || reset_edges > 1) begin
      for (int p = 0; p < 2; p++) begin
        if (s_req_ready[p] !== 1'b0)
          bench_fail($sformatf("%s_req_ready is %b while rst_n is low", p ? "d2d" : "mesh",
                               s_req_ready[p]));
        if (s_ack_ready[p] !== 1'b0)
          bench_fail($sformatf("%s_rsp_in_ready is %b while rst_n is low", p ? "d2d" : "mesh",
                               s_ack_ready[p]));
      end
    end
    if (reset_edges > 1) begin
      for (int c = 0; c < OUTPUTS; c++)
        if (s_out_valid[c] !== 1'b0)
          bench_fail($sformatf("output channel %0d valid is %b in reset", c, s_out_valid[c]));
      if (s_status_ready !== 1'b0)
        bench_fail("status_ready is high in reset");
    end

    if (reset_edges == 1)
      forget_traffic();
    if (reset_edges >= 2)
      judged = 1'b1;
    ready_seen   = 1'b0;
    release_edge = -1;
  endfunction

  // ----------------------------------------------------------------------
  // Output channels
  // ----------------------------------------------------------------------

  function automatic void deliver(int channel, bit [95:0] data, longint t_valid);
    int port;
    last_progress = cycle;
    case (channel)
      OUT_BANK: begin
        model.take_command(data[31:0], t_valid, cycle);
        tracker.take_beat(data[31:0]);
        log_command(data[31:0]);
      end
      OUT_PROBE, OUT_PROBE + 1: begin
        bit [11:0] side;
        port = channel - OUT_PROBE;
        side = port == PORT_MESH ? MESH_AGENTS : D2D_AGENTS;
        model.take_probe(port, data, t_valid, cycle);
        tracker.take_probe(data, side);
        probe_log.push_back('{t_valid, port, data});
        for (int a = 0; a < 12; a++)
          if (data[44 + a] && side[a]) begin
            bit [63:0] word = ack_word(ACK_PROBE, data[61:56], a, data[41:0]);
            longint    due = cycle + source.ack_latency(port);
            word[63:54] = source.noise(54, 63);
            acks[port].add(due, word);
            if (duplicate_probe_ack) begin
              acks[port].add(due + 6, word);
              duplicate_probe_ack = 1'b0;
            end
          end
      end
      default: begin
        bit [63:0] word = data[63:0];
        port = channel - OUT_RSP;
        model.take_response(port, word, t_valid, cycle);
        tracker.take_response(word);
        responses_seen[port]++;
        if (word[1:0] == RSP_GRANT_SHARED || word[1:0] == RSP_GRANT_UNIQUE) begin
          int        extra = entry_completion_extra.exists(int'(word[7:2])) ?
                             entry_completion_extra[int'(word[7:2])] : settings.completion_extra[port];
          longint    due = cycle + source.ack_latency(port) + extra;
          bit [63:0] ack = ack_word(ACK_COMPLETION, word[7:2], word[11:8], word[61:20]);
          ack[63:54] = source.noise(54, 63);
          acks[port].add(due, ack);
          if (stray_after_grant_agent == word[11:8]) begin
            // a completion from the wrong agent and a probe ack nobody asked for
            acks[port].add(cycle + 2, ack_word(ACK_COMPLETION, word[7:2], word[11:8] ^ 1,
                                               word[61:20]));
            acks[port].add(cycle + 9, ack_word(ACK_PROBE, word[7:2], word[11:8] ^ 2,
                                               word[61:20]));
            stray_after_grant_agent = -1;
          end
        end
      end
    endcase
  endfunction

  // First beats only: the beats that follow are counted off.
  function automatic void log_command(bit [31:0] beat);
    if (command_first) begin
      command_log.push_back('{cycle, 0, {64'h0, beat}});
      command_left = beat[2:0] <= CMD_WRITE ? 0 : (beat[2:0] == CMD_MEMORY_WRITE ? 1 : 1 + beat[28]);
    end else begin
      command_left--;
    end
    command_first = command_left == 0;
  endfunction

  function automatic void watch_output(int channel);
    bit        valid = s_out_valid[channel] === 1'b1;
    bit [95:0] data = s_out_data[channel];
    bit        taken;
    if (last_valid[channel] && !last_taken[channel]) begin
      if (!valid)
        bench_fail($sformatf("output channel %0d dropped valid before its transfer", channel));
      else if (data != last_data[channel])
        bench_fail($sformatf("output channel %0d changed data %h to %h before its transfer",
                             channel, last_data[channel], data));
    end
    if (valid && (!last_valid[channel] || last_taken[channel]))
      item_start[channel] = cycle;
    taken = valid && out_ready[channel];
    if (taken)
      deliver(channel, data, item_start[channel]);
    last_valid[channel] = valid;
    last_data[channel]  = data;
    last_taken[channel] = taken;
  endfunction

  // ----------------------------------------------------------------------
  // One rising edge
  // ----------------------------------------------------------------------

  function automatic void check_known();
    bit bad = 1'b0;
    for (int p = 0; p < 2; p++)
      bad |= $isunknown(s_req_ready[p]) || $isunknown(s_ack_ready[p]);
    for (int c = 0; c < OUTPUTS; c++)
      bad |= $isunknown(s_out_valid[c]) || (s_out_valid[c] === 1'b1 && $isunknown(s_out_data[c]));
    bad |= $isunknown({s_status_ready, s_status_ce, s_status_ue, s_status_stray});
    if (bad)
      bench_fail("a valid, ready, status or transferred data bit is unknown after reset");
  endfunction

  function automatic void watch_status();
    if (release_edge < 0)
      release_edge = cycle;
    if (!ready_seen) begin
      if (s_status_ready === 1'b1) begin
        longint clearing = cycle - release_edge;
        ready_seen = 1'b1;
        if (clearing < 256 || clearing > 256 + 24)
          bench_fail($sformatf("status_ready rose %0d cycles after rst_n, expected 256 to 280",
                               clearing));
        for (int p = 0; p < 2; p++)
          if (req_valid[p]) begin
            first_cycle_checks++;
            if (s_req_ready[p] !== 1'b1)
              bench_fail($sformatf("%s request not taken in the first cycle after clearing",
                                   p ? "d2d" : "mesh"));
          end
      end else begin
        for (int p = 0; p < 2; p++)
          if (s_req_ready[p] === 1'b1 || s_ack_ready[p] === 1'b1)
            bench_fail("a ready is high before status_ready");
        for (int c = 0; c < OUTPUTS; c++)
          if (s_out_valid[c] === 1'b1)
            bench_fail($sformatf("output channel %0d valid during clearing", c));
      end
    end else if (s_status_ready !== 1'b1) begin
      bench_fail("status_ready fell without a reset");
    end
    if (s_status_ready === 1'b1)
      for (int p = 0; p < 2; p++)
        if (s_ack_ready[p] !== 1'b1)
          bench_fail($sformatf("%s_rsp_in_ready is low while status_ready is high",
                               p ? "d2d" : "mesh"));
    seen_ce    += s_status_ce === 1'b1;
    if (s_status_ce === 1'b1)
      ce_edges.push_back(cycle);
    seen_ue    += s_status_ue === 1'b1;
    seen_stray += s_status_stray === 1'b1;
  endfunction

  function automatic void take_inputs();
    for (int p = 0; p < 2; p++) begin
      if (req_valid[p] && s_req_ready[p] === 1'b1) begin
        ref_request r = model.accept_request(p, req_data[p], cycle);
        tracker.take_request(req_data[p]);
        outstanding.push_back(r);
        last_request[p] = r;
        req_valid[p] = 1'b0;
        last_accept_edge[p] = cycle;
        last_progress = cycle;
      end
      if (req_valid[p] && s_req_ready[p] !== 1'b1) begin
        request_backpressure[p] = 1'b1;
        refused_cycles[p]++;
      end
      if (ack_valid[p] && s_ack_ready[p] === 1'b1) begin
        void'(model.take_ack(p, ack_data[p], cycle));
        if (ack_data[p][1:0] <= ACK_COMPLETION)
          ack_edge[ack_data[p][0]][ack_data[p][7:2]] = cycle;
        ack_valid[p] = 1'b0;
        last_progress = cycle;
      end
    end
  endfunction

  function automatic void retire_requests();
    for (int i = outstanding.size() - 1; i >= 0; i--) begin
      ref_request r = outstanding[i];
      if (r.looked_up && r.outputs_due == 0) begin
        txns.give_back(r.agent, r.txn);
        outstanding.delete(i);
      end
    end
  endfunction

  function automatic void evaluate_edge();
    if (drive_rst_n == 1'b0) begin
      reset_edge();
      return;
    end
    reset_edges = 0;
    if (!judged)
      return;
    check_known();
    watch_status();
    for (int c = 0; c < OUTPUTS; c++)
      watch_output(c);
    take_inputs();
    retire_requests();
    take_model_failures();
    if (cycle - last_progress > 4000 && !bench_quiet()) begin
      bench_fail($sformatf("watchdog: no transfer for 4000 cycles;%s%s", model.open_items(),
                           bench_items()));
      $display("BENCH FAIL %0d failures", failure_count);
      $finish;
    end
    if (cycle > max_cycles) begin
      bench_fail($sformatf("run exceeded %0d cycles", max_cycles));
      $display("BENCH FAIL %0d failures", failure_count);
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Next inputs
  // ----------------------------------------------------------------------

  function automatic void next_request(int port);
    bit [41:0] addr;
    int        op;
    int        agent;
    int        txn;
    if (planned[port].size() > 0) begin
      planned_request item = planned[port][0];
      if (item.not_before > cycle + 1)
        return;
      txn = item.txn >= 0 ? item.txn : txns.take(item.agent);
      if (txn < 0)
        return;
      void'(planned[port].pop_front());
      req_valid[port] = 1'b1;
      req_data[port]  = request_word(item.addr, item.op, item.agent, txn) | source.noise(57, 95);
      return;
    end
    if (!traffic_on || !random.chance(settings.percent_offer[port]))
      return;
    source.make(port, addr, op, agent);
    if ((op == OP_EVICT_CLEAN || op == OP_EVICT_DIRTY) &&
        random.chance(settings.percent_holder_evict))
      pick_holder(port, addr, agent);
    txn = txns.take(agent);
    if (txn < 0)
      return;
    req_valid[port] = 1'b1;
    req_data[port]  = request_word(addr, op, agent, txn) | source.noise(57, 95);
  endfunction

  // Most evictions come from an agent that the model records as a holder.
  function automatic void pick_holder(int port, inout bit [41:0] addr, inout int agent);
    bit [11:0] side = port == PORT_MESH ? MESH_AGENTS : D2D_AGENTS;
    for (int tries = 0; tries < 8; tries++) begin
      bit [41:0] candidate = source.pick_line();
      bit [11:0] present = model.holders(candidate) & side;
      if (present != 0) begin
        int first = random.below(12);
        for (int i = 0; i < 12; i++)
          if (present[(first + i) % 12]) begin
            agent = (first + i) % 12;
            break;
          end
        addr = candidate;
        return;
      end
    end
  endfunction

  function automatic void next_ack(int port);
    bit [63:0] word;
    if (acks[port].take(cycle + 1, settings.ack_any_order, random, word)) begin
      ack_valid[port] = 1'b1;
      ack_data[port]  = word;
    end else if (traffic_on && settings.percent_stray > 0 &&
                 random.below(1000) < settings.percent_stray) begin
      // a reserved acknowledgement kind is stray whatever the entry
      ack_valid[port] = 1'b1;
      ack_data[port]  = ack_word(2 + random.below(2), random.below(64), random.below(12),
                                 idle_word()[41:0]);
    end
  endfunction

  function automatic bit next_ready(int channel);
    if (stall_left[channel] > 0) begin
      stall_left[channel]--;
      return 1'b0;
    end
    if (settings.stall_percent > 0 && random.below(1000) < settings.stall_percent) begin
      stall_left[channel] = random.range(settings.stall_low, settings.stall_high);
      stalls++;
      return 1'b0;
    end
    return random.chance(settings.percent_ready[channel]);
  endfunction

  function automatic void drive_next();
    bit entering_reset = want_reset && drive_rst_n;
    drive_rst_n = !want_reset;
    if (want_reset) begin
      // a request on the reset edge itself
      for (int p = 0; p < 2; p++) begin
        if (entering_reset && !req_valid[p]) begin
          req_valid[p] = 1'b1;
          req_data[p]  = request_word(source.pick_line(), OP_READ_SHARED,
                                      p == PORT_MESH ? 1 : 9, 0);
        end else if (!entering_reset) begin
          req_valid[p] = 1'b0;
        end
        if (!req_valid[p])
          req_data[p] = idle_word();
        ack_valid[p] = 1'b0;
        ack_data[p]  = idle_word()[63:0];
      end
      for (int c = 0; c < OUTPUTS; c++)
        out_ready[c] = 1'b0;
      apply_inputs();
      return;
    end
    for (int p = 0; p < 2; p++) begin
      if (!req_valid[p])
        next_request(p);
      if (!req_valid[p])
        req_data[p] = idle_word();
      if (!ack_valid[p] && s_status_ready === 1'b1)
        next_ack(p);
      if (!ack_valid[p])
        ack_data[p] = idle_word()[63:0];
    end
    for (int c = 0; c < OUTPUTS; c++)
      out_ready[c] = next_ready(c);
    apply_inputs();
  endfunction

  // ----------------------------------------------------------------------
  // Clock and edge loop
  // ----------------------------------------------------------------------

  initial begin : edge_loop
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    quarter_ns = period_ns / 4.0;
    clk        = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    cycle      = 0;
    drive_rst_n = 1'b0;
    want_reset  = 1'b1;
    for (int c = 0; c < OUTPUTS; c++)
      out_ready[c] = 1'b0;
    wait (model != null);
    apply_inputs();
    #(2.0 * quarter_ns);
    forever begin
      sample_ports();
      clk = 1'b1;
      #(quarter_ns);
      evaluate_edge();
      drive_next();
      #(quarter_ns);
      clk = 1'b0;
      #(2.0 * quarter_ns);
      cycle++;
    end
  end

  // ----------------------------------------------------------------------
  // Scenario helpers
  // ----------------------------------------------------------------------

  // +case=NAME runs one named case of a run after start-up, alone.
  function automatic bit chosen(string name);
    if (only_case == "" || only_case == name) begin
      $display("case %s from cycle %0d", name, cycle);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  bit [4:0] slice_bits;

  function automatic bit [41:0] line(int set, bit [27:0] tag);
    return {tag, set[8:0], slice_bits};
  endfunction

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(int port, bit [41:0] addr, int op, int agent, int txn = -1,
                      int delay = 0);
    planned_request item = new;
    item.addr       = addr;
    item.op         = op;
    item.agent      = agent;
    item.txn        = txn;
    item.not_before = cycle + 1 + delay;
    planned[port].push_back(item);
  endtask

  function automatic bit bench_quiet();
    return model.quiescent() && planned[0].size() == 0 && planned[1].size() == 0 &&
           !req_valid[0] && !req_valid[1] && !ack_valid[0] && !ack_valid[1] &&
           acks[0].size() == 0 && acks[1].size() == 0 && !model.command_pending();
  endfunction

  function automatic string bench_items();
    string text = "";
    for (int p = 0; p < 2; p++) begin
      if (planned[p].size() > 0)
        text = {text, $sformatf(" %0d planned on port %0d;", planned[p].size(), p)};
      if (req_valid[p])
        text = {text, $sformatf(" request %h offered on port %0d;", req_data[p], p)};
      if (ack_valid[p] || acks[p].size() > 0)
        text = {text, $sformatf(" %0d acknowledgements to send on port %0d;",
                                acks[p].size() + ack_valid[p], p)};
    end
    if (model.command_pending())
      text = {text, " command beats due;"};
    return text;
  endfunction

  task automatic wait_quiet(string what, int limit = 20000);
    longint start = cycle;
    step();
    while (!bench_quiet()) begin
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s did not finish in %0d cycles;%s%s", what, limit,
                             model.open_items(), bench_items()));
        return;
      end
      step();
    end
    step(24);
    check_counts(what);
    tracker.check_delivered();
    take_model_failures();
  endtask

  // Sends one request alone, so that its latency is checked.
  task automatic alone(int port, bit [41:0] addr, int op, int agent, string what);
    longint checks = model.latency_checks;
    send(port, addr, op, agent);
    wait_quiet(what);
    step(18);
    if (model.latency_checks == checks)
      bench_fail($sformatf("%s: the request was not checked as uncontended", what));
  endtask

  function automatic void check_counts(string what);
    if (seen_ce < model.ce_min || seen_ce > model.ce_max)
      bench_fail($sformatf("%s: %0d status_ce pulses, expected %0d to %0d", what, seen_ce,
                           model.ce_min, model.ce_max));
    if (seen_ue != model.ue_count)
      bench_fail($sformatf("%s: %0d status_ue pulses, expected %0d", what, seen_ue,
                           model.ue_count));
    if (seen_stray != model.stray_count)
      bench_fail($sformatf("%s: %0d status_stray pulses, expected %0d", what, seen_stray,
                           model.stray_count));
    // a maybe-pulse that did not come is settled
    model.ce_min = seen_ce;
    model.ce_max = seen_ce;
  endfunction

  task automatic reset_slice(int edges = 4);
    want_reset = 1'b1;
    step(edges);
    want_reset = 1'b0;
    step();
  endtask

  task automatic wait_ready(int limit = 400);
    longint start = cycle;
    while (!ready_seen || drive_rst_n == 1'b0) begin
      if (cycle - start > limit) begin
        bench_fail("status_ready never rose after reset");
        return;
      end
      step();
    end
  endtask

  task automatic finish_run();
    traffic_on = 1'b0;
    wait_quiet("end of run", 40000);
    take_model_failures();
    $display("run %s: %0d cycles, %0d lookups, %0d latency checks, %0d ce, %0d ue, %0d stray",
             test_name, cycle, model.lookups, model.latency_checks, seen_ce, seen_ue, seen_stray);
    $display("run %s: %0d directory victims (%0d past a held entry, %0d settled by their probe, %0d forced), %0d victim tag beats",
             test_name, model.directory_victims, model.held_skips, model.open_choices,
             model.forced_choices, model.victim_beats);
    $display("run %s: unique victims written %0d times to a way and %0d times to memory, %0d fills over such a way",
             test_name, model.victim_way_writes, model.victim_memory_writes,
             model.victim_flag_after_write);
    $display("run %s: %0d downgrade writes, %0d downgrade allocations, %0d stale and %0d missed dirty evictions",
             test_name, model.downgrade_writes, model.downgrade_allocations,
             model.stale_evictions, model.missed_dirty_evictions);
    $display("run %s: data of %0d reads checked", test_name, tracker.reads_checked);
    if (failure_count > 0)
      $display("BENCH FAIL %0d failures", failure_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Error injection
  // ----------------------------------------------------------------------

  // With one bank, set bit 0 picks the _h0 or _h1 copy of each wrapper and
  // set bits 8:1 the word. The key of a two-bank slice, where set bit 0 picks
  // the bank, is posted too: neither key names an instance of the other
  // layout, because both end at the macro instance.
  function automatic void macro_keys(int set, string macro, output string keys[2]);
    keys[0] = $sformatf("g_bank0u_bank%s_h%0du_ram", macro, set % 2);
    keys[1] = $sformatf("g_bank%0du_bank%su_ram", set % 2, macro);
  endfunction

  function automatic void post_flip(int set, string macro, bit [127:0] mask);
    string keys[2];
    macro_keys(set, macro, keys);
    foreach (keys[i])
      pf_sram_fault_pkg::flip(keys[i], set / 2, mask);
  endfunction

  function automatic void post_stick(int set, string macro, bit [127:0] mask, bit [127:0] value);
    string keys[2];
    macro_keys(set, macro, keys);
    foreach (keys[i])
      pf_sram_fault_pkg::stick(keys[i], set / 2, mask, value);
  endfunction

  function automatic void post_unstick(int set, string macro);
    string keys[2];
    macro_keys(set, macro, keys);
    foreach (keys[i])
      pf_sram_fault_pkg::unstick(keys[i]);
  endfunction

  task automatic flip_data(int set, int way, int word, bit [127:0] mask);
    post_flip(set, $sformatf("u_dir_ram_%0d_%0d", way, word), mask);
    model.flip_data(set, way, word, mask);
  endtask

  task automatic flip_check(int set, int way, bit [63:0] mask);
    post_flip(set, $sformatf("u_dir_chk_%0d", way), {64'h0, mask});
    model.flip_check(set, way, mask);
  endtask

  task automatic stick_data(int set, int way, int word, bit [127:0] mask, bit [127:0] value);
    post_stick(set, $sformatf("u_dir_ram_%0d_%0d", way, word), mask, value);
    model.stick(set, way, word, 1'b0, mask, value);
  endtask

  task automatic stick_check(int set, int way, bit [63:0] mask, bit [63:0] value);
    post_stick(set, $sformatf("u_dir_chk_%0d", way), {64'h0, mask}, {64'h0, value});
    model.stick(set, way, 0, 1'b1, {64'h0, mask}, {64'h0, value});
  endtask

  task automatic unstick_data(int set, int way, int word);
    post_unstick(set, $sformatf("u_dir_ram_%0d_%0d", way, word));
    model.unstick(set, way, word, 1'b0);
  endtask

  task automatic unstick_check(int set, int way);
    post_unstick(set, $sformatf("u_dir_chk_%0d", way));
    model.unstick(set, way, 0, 1'b1);
  endtask

  // ----------------------------------------------------------------------
  // Common set-up
  // ----------------------------------------------------------------------

  task automatic start_up();
    step(3);
    want_reset = 1'b0;
    wait_ready();
  endtask

  // +ack_latency=N fixes every responder's latency in a random run.
  task automatic set_latency(int mesh_low, int mesh_high, int d2d_low, int d2d_high);
    int fixed;
    if (test_name != "directed" && $value$plusargs("ack_latency=%d", fixed)) begin
      mesh_low  = fixed;
      mesh_high = fixed;
      d2d_low   = fixed;
      d2d_high  = fixed;
    end
    settings.ack_latency_low[PORT_MESH]  = mesh_low;
    settings.ack_latency_high[PORT_MESH] = mesh_high;
    settings.ack_latency_low[PORT_D2D]   = d2d_low;
    settings.ack_latency_high[PORT_D2D]  = d2d_high;
  endtask

  task automatic choose_pool(int set_count, int tag_count);
    settings.sets.delete();
    settings.tags.delete();
    while (settings.sets.size() < set_count) begin
      int set = random.below(SETS);
      bit known = 1'b0;
      foreach (settings.sets[i])
        known |= settings.sets[i] == set;
      if (!known)
        settings.sets.push_back(set);
    end
    for (int t = 0; t < tag_count; t++)
      settings.tags.push_back(t == 0 ? 28'h0 : random.next()[27:0]);
  endtask

  task automatic random_traffic(int cycles);
    traffic_on = 1'b1;
    step(cycles);
    traffic_on = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Directed run
  // ----------------------------------------------------------------------

  task automatic run_directed();
    settings.ack_any_order = 1'b0;
    set_latency(3, 6, 5, 9);

    // an access in the first cycle after clearing
    send(PORT_MESH, line(7, 28'h0000123), OP_READ_SHARED, 1);
    start_up();
    wait_quiet("first access after clearing");
    if (model.latency_checks != 1)
      bench_fail("the first access after clearing was not checked for latency");
    step(18);

    case_outcomes();
    case_dirty_victim();
    case_same_cycle();
    case_ownership_and_reader();
    case_flood();
    case_hot_set();
    case_full_buffer();
    case_stuck_bit();
    case_double_error();
    case_error_pulses();
    case_stray();
    case_correction_sweep();
    case_broadcast_mode();
    $display("directed: %0d uncontended latency checks", model.latency_checks);
    if (first_cycle_checks < 2)
      bench_fail("the first cycle after clearing was not tried after every reset");
  endtask

  // Every row of the outcome table, one uncontended request at a time.
  task automatic case_outcomes();
    bit [41:0] x = line(37, 28'h0a00001);
    bit [41:0] y = line(37, 28'h0a00002);
    bit [41:0] z = line(37, 28'h0a00003);
    bit [41:0] w = line(37, 28'h0a00004);
    alone(PORT_MESH, x, OP_READ_SHARED, 1, "read shared, miss");
    alone(PORT_MESH, x, OP_READ_SHARED, 2, "read shared, shared");
    alone(PORT_D2D,  x, OP_READ_SHARED, 9, "remote read shared, shared");
    alone(PORT_MESH, x, OP_READ_UNIQUE, 3, "read unique, shared on both sides");
    alone(PORT_D2D,  x, OP_READ_SHARED, 10, "read shared, unique by a core");
    alone(PORT_MESH, x, OP_READ_UNIQUE, 3, "read unique, shared with a die");
    alone(PORT_MESH, x, OP_READ_SHARED, 3, "read shared, unique by the requester");
    alone(PORT_MESH, x, OP_READ_UNIQUE, 3, "read unique, unique by the requester");
    alone(PORT_MESH, x, OP_EVICT_DIRTY, 3, "dirty eviction by the owner");
    alone(PORT_MESH, y, OP_EVICT_CLEAN, 4, "clean eviction that misses");
    alone(PORT_D2D,  z, OP_EVICT_DIRTY, 11, "dirty eviction that misses");
    alone(PORT_D2D,  w, OP_READ_UNIQUE, 8, "remote read unique, miss");
    alone(PORT_MESH, w, OP_EVICT_CLEAN, 5, "clean eviction by an agent that is not present");
    alone(PORT_D2D,  w, OP_READ_UNIQUE, 10, "read unique, unique by another die");
    alone(PORT_MESH, w, OP_READ_SHARED, 6, "read shared, unique by a die");
    alone(PORT_D2D,  w, OP_EVICT_DIRTY, 10, "dirty eviction by a sharer");
    alone(PORT_MESH, z, OP_READ_SHARED, 7, "read shared of a dirty cache line");

    // malformed requests are answered with the error flag and change nothing
    send(PORT_MESH, x, 6, 2);
    send(PORT_MESH, x, OP_READ_SHARED, 12);
    send(PORT_D2D,  y, OP_READ_UNIQUE, 3);
    send(PORT_D2D,  y, 4, 9);
    send(PORT_D2D,  y, OP_EVICT_CLEAN, 13);
    wait_quiet("malformed requests");
    alone(PORT_MESH, x, OP_READ_SHARED, 1, "read after malformed requests");
  endtask

  // Fourteen dirty ways and a full directory: fills with a victim beat and
  // a directory eviction.
  task automatic case_dirty_victim();
    longint beats = model.victim_beats;
    longint victims = model.directory_victims;
    for (int i = 0; i < WAYS; i++)
      send(PORT_D2D, line(100, 28'h100 + i), OP_READ_UNIQUE, 8 + i % 4, -1, 3 * i);
    wait_quiet("remote owners of fourteen lines");
    for (int i = 0; i < WAYS; i++)
      send(PORT_D2D, line(100, 28'h100 + i), OP_EVICT_DIRTY, 8 + i % 4, -1, 3 * i);
    wait_quiet("dirty evictions by the owners");
    for (int i = 0; i < ENTRIES; i++)
      send(PORT_MESH, line(100, 28'h200 + i), OP_READ_SHARED, i % 8, -1, 2 * i);
    wait_quiet("fills over dirty ways");
    alone(PORT_MESH, line(100, 28'h300), OP_READ_SHARED, 5, "read that evicts a directory entry");
    alone(PORT_D2D, line(100, 28'h301), OP_READ_UNIQUE, 9, "second directory eviction");
    if (model.victim_beats == beats)
      bench_fail("no fill with a victim tag beat was seen");
    if (model.directory_victims < victims + 2)
      bench_fail("the full directory set evicted no entry");
  endtask

  // A mesh and a d2d request to one line in the same cycle: mesh first.
  task automatic case_same_cycle();
    bit [41:0] x = line(201, 28'h00bead1);
    bit [41:0] y = line(201, 28'h00bead2);
    send(PORT_MESH, x, OP_READ_UNIQUE, 1);
    send(PORT_D2D,  x, OP_READ_UNIQUE, 8);
    wait_quiet("same-cycle read unique");
    if (last_accept_edge[0] != last_accept_edge[1])
      bench_fail("the same-cycle requests were not taken in one cycle");
    send(PORT_MESH, y, OP_READ_SHARED, 2);
    send(PORT_D2D,  y, OP_READ_SHARED, 9);
    wait_quiet("same-cycle read shared");
    if (last_accept_edge[0] != last_accept_edge[1])
      bench_fail("the same-cycle requests were not taken in one cycle");
    send(PORT_MESH, y, OP_EVICT_DIRTY, 2);
    send(PORT_D2D,  y, OP_READ_UNIQUE, 10);
    wait_quiet("same-cycle eviction and read");
  endtask

  // Two sharers, an ownership request and a reader right behind it.
  task automatic case_ownership_and_reader();
    bit [41:0] x = line(300, 28'h0c0ffee);
    alone(PORT_MESH, x, OP_READ_SHARED, 1, "first sharer");
    alone(PORT_MESH, x, OP_READ_SHARED, 2, "second sharer");
    set_latency(40, 40, 40, 40);
    send(PORT_MESH, x, OP_READ_UNIQUE, 0);
    send(PORT_MESH, x, OP_READ_SHARED, 3);
    send(PORT_D2D,  x, OP_READ_SHARED, 11, -1, 3);
    send(PORT_D2D,  line(300, 28'h0c0fff0), OP_READ_SHARED, 10, -1, 5);
    wait_quiet("ownership request with a reader behind it");
    set_latency(3, 6, 5, 9);
  endtask

  // A held line flooded from both ports while its probes are outstanding.
  task automatic case_flood();
    bit [41:0] x = line(301, 28'h0f100d0);
    for (int a = 1; a <= 4; a++)
      send(PORT_MESH, x, OP_READ_SHARED, a, -1, a);
    send(PORT_D2D, x, OP_READ_SHARED, 9);
    wait_quiet("sharers before the flood");
    set_latency(150, 150, 150, 150);
    request_backpressure[0] = 1'b0;
    request_backpressure[1] = 1'b0;
    send(PORT_MESH, x, OP_READ_UNIQUE, 0);
    step(12);
    for (int i = 0; i < 48; i++) begin
      send(PORT_MESH, x, i % 3 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED, 1 + i % 7);
      send(PORT_D2D, x, i % 4 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED, 8 + i % 4);
    end
    step(170);
    set_latency(2, 4, 2, 4);
    wait_quiet("flood of a held line", 20000);
    if (!request_backpressure[0] || !request_backpressure[1])
      $display("note: the flood never filled a request queue");
    set_latency(3, 6, 5, 9);
  endtask

  // A hot set whose replacement bits point at an entry still in flight.
  task automatic case_hot_set();
    bit [41:0] x = line(302, 28'h0777000);
    bit [41:0] first_victim = line(302, 28'h0400000);
    longint    victims = model.directory_victims;
    longint    skips = model.held_skips;
    for (int i = 0; i < ENTRIES; i++)
      if (i % 2 == 0)
        send(PORT_MESH, line(302, 28'h0400000 + i), OP_READ_SHARED, i % 8, -1, 2 * i);
      else
        send(PORT_D2D, line(302, 28'h0400000 + i), OP_READ_SHARED, 8 + i % 4, -1, 2 * i);
    wait_quiet("hot set filled");

    // the remote owner of x acknowledges its grant late
    set_latency(3, 6, 5, 9);
    settings.completion_extra[PORT_D2D] = 500;
    send(PORT_D2D, x, OP_READ_UNIQUE, 10);
    step(30);
    settings.completion_extra[PORT_D2D] = 0;
    set_latency(3, 6, 300, 320);

    // hits on entries 1 to 22 wrap the replacement bits, so x's bit is clear
    for (int i = 1; i <= 22; i++)
      send(PORT_MESH, line(302, 28'h0400000 + i), OP_READ_SHARED, (i + 3) % 8, -1, 0);
    step(200);
    for (int i = 1; i <= 5; i++)
      send(PORT_MESH, line(302, 28'h0500000 + i), OP_READ_SHARED, i, -1, 8 * i);
    step(20);
    send(PORT_MESH, first_victim, OP_READ_SHARED, 6);
    send(PORT_MESH, x, OP_READ_SHARED, 7);
    send(PORT_D2D, line(302, 28'h0500001), OP_READ_UNIQUE, 9);
    wait_quiet("hot set with slow remote acknowledgements", 8000);
    set_latency(3, 6, 5, 9);
    if (model.directory_victims < victims + 6)
      bench_fail("the hot set evicted fewer entries than planned");
    if (model.held_skips < skips + 5)
      bench_fail("the replacement bits did not point at a held entry");
  endtask

  // Reads whose completions come late fill the conflict buffer.
  task automatic case_full_buffer();
    settings.completion_extra[PORT_MESH] = 400;
    settings.completion_extra[PORT_D2D]  = 400;
    for (int i = 0; i < 80; i++)
      send(i % 2, line(110 + i, 28'h00b0f00 + i), OP_READ_SHARED, i % 2 ? 8 + i % 4 : i % 8);
    step(300);
    settings.completion_extra[PORT_MESH] = 0;
    settings.completion_extra[PORT_D2D]  = 0;
    wait_quiet("full conflict buffer", 3000);
    if (model.most_holds < 60)
      bench_fail($sformatf("the conflict buffer held at most %0d entries", model.most_holds));
  endtask

  // A stuck bit gives a correctable error on every lookup of its set.
  task automatic case_stuck_bit();
    bit [41:0] x = line(402, 28'h0000051);
    bit [41:0] y = line(402, 28'h0000052);
    bit [41:0] z = line(402, 28'h0000053);
    longint    corrected;
    alone(PORT_MESH, x, OP_READ_SHARED, 1, "stuck-bit set, first line");
    alone(PORT_MESH, y, OP_READ_SHARED, 2, "stuck-bit set, second line");

    // entry 0 state bit 0 stuck at 0: x reads back as invalid until corrected
    stick_data(402, 0, 0, 128'h1 << 28, 128'h0);
    step(2);
    alone(PORT_MESH, x, OP_READ_UNIQUE, 2, "read unique through a stuck bit");
    alone(PORT_MESH, x, OP_READ_SHARED, 4, "read shared, stuck bit agrees");
    alone(PORT_MESH, y, OP_READ_SHARED, 5, "read of another line of the stuck set");
    alone(PORT_MESH, z, OP_READ_SHARED, 6, "allocation in the stuck set");
    alone(PORT_MESH, x, OP_EVICT_CLEAN, 4, "eviction in the stuck set");
    unstick_data(402, 0, 0);
    step(2);
    alone(PORT_MESH, y, OP_READ_SHARED, 7, "first lookup after release");
    alone(PORT_MESH, y, OP_READ_SHARED, 3, "second lookup after release");
    corrected = seen_ce;

    // each check bit of two non-empty groups stuck at 1 in turn: the model
    // predicts an error only where the code bit is 0
    for (int g = 0; g < 2; g++)
      for (int b = 0; b < 8; b++) begin
        stick_check(402, 0, 64'h1 << (8 * g + b), '1);
        step(2);
        alone(PORT_MESH, y, OP_READ_SHARED, b % 8, "read with one check bit stuck");
        unstick_check(402, 0);
        step(2);
        alone(PORT_MESH, y, OP_READ_SHARED, (b + 1) % 8, "read after a check bit is released");
      end
    if (seen_ce - corrected < 10 || seen_ce - corrected > 24)
      bench_fail($sformatf("%0d correctable errors in the check-bit sweep", seen_ce - corrected));

    // a check bit of an empty word stuck at 1
    stick_check(402, 1, 64'h8, 64'h8);
    step(2);
    alone(PORT_MESH, x, OP_READ_SHARED, 5, "read with a stuck check bit");
    alone(PORT_D2D, z, OP_READ_UNIQUE, 8, "read unique with a stuck check bit");
    unstick_check(402, 1);
    step(2);
    alone(PORT_MESH, x, OP_READ_SHARED, 6, "lookup after the check bit is released");
    alone(PORT_MESH, x, OP_READ_SHARED, 7, "clean lookup");
  endtask

  // A double error in a word shared with an updated entry.
  task automatic case_double_error();
    bit [41:0] l0 = line(403, 28'h0000060);
    bit [41:0] l1 = line(403, 28'h0000061);
    bit [41:0] l2 = line(403, 28'h0000062);
    longint    errors = seen_ue;
    alone(PORT_MESH, l0, OP_READ_SHARED, 5, "entry 0 of the double-error word");
    alone(PORT_MESH, l1, OP_READ_SHARED, 1, "entry 1 of the double-error word");
    alone(PORT_MESH, l2, OP_READ_SHARED, 2, "entry 2 of the double-error word");

    // core 5's presence bit of l0 and a tag bit of l0, both in group 0
    flip_data(403, 0, 0, (128'h1 << 35) | (128'h1 << 10));
    step(2);
    alone(PORT_MESH, l2, OP_READ_SHARED, 6, "read of an entry in the other group");
    alone(PORT_MESH, l0, OP_READ_UNIQUE, 7, "access that must report the error again");
    alone(PORT_D2D, l1, OP_READ_SHARED, 9, "remote read of the broken set");
    alone(PORT_MESH, l1, OP_EVICT_CLEAN, 1, "eviction in the broken set");
    alone(PORT_MESH, l2, OP_EVICT_DIRTY, 2, "dirty eviction in the broken set");
    if (seen_ue != errors + 5)
      bench_fail($sformatf("double error reported %0d times, expected 5", seen_ue - errors));
  endtask

  // Error pulses of requests in one cycle, to both macro halves (set bit 0),
  // and in consecutive cycles to one half.
  task automatic case_error_pulses();
    longint corrected = seen_ce;
    for (int s = 500; s < 504; s++)
      send(PORT_MESH, line(s, 28'h0000001), OP_READ_SHARED, s % 8, -1, 2 * (s - 500));
    wait_quiet("error sets primed");

    flip_data(500, 0, 0, 128'h1 << 3);
    flip_data(501, 1, 2, 128'h1 << 70);
    step(2);
    send(PORT_MESH, line(500, 28'h0000002), OP_READ_SHARED, 5);
    send(PORT_D2D,  line(501, 28'h0000002), OP_READ_SHARED, 9);
    wait_quiet("correctable errors in both macro halves, requested in one cycle");
    if (last_accept_edge[0] != last_accept_edge[1])
      bench_fail("the two error lookups were not requested in one cycle");

    flip_data(502, 0, 0, (128'h1 << 1) | (128'h1 << 2));
    flip_check(503, 0, 64'h1 << 5);
    step(2);
    send(PORT_MESH, line(502, 28'h0000002), OP_READ_SHARED, 6);
    send(PORT_D2D,  line(503, 28'h0000002), OP_READ_SHARED, 10);
    wait_quiet("uncorrectable and correctable errors in one cycle");

    // one flip is reported once, however often its set is read
    flip_data(504, 1, 3, 128'h1 << 100);
    step(2);
    alone(PORT_MESH, line(504, 28'h0000001), OP_READ_SHARED, 1, "first lookup after a flip");
    alone(PORT_MESH, line(504, 28'h0000002), OP_READ_SHARED, 2, "second lookup after a flip");
    alone(PORT_MESH, line(504, 28'h0000001), OP_READ_UNIQUE, 3, "third lookup after a flip");

    // consecutive cycles, one half
    flip_data(505, 0, 1, 128'h1 << 64);
    flip_data(507, 1, 0, 128'h1 << 0);
    step(2);
    send(PORT_MESH, line(505, 28'h0000001), OP_READ_SHARED, 1);
    send(PORT_MESH, line(507, 28'h0000001), OP_READ_SHARED, 2);
    wait_quiet("correctable errors in consecutive cycles");
    if (seen_ce - corrected != 6)
      bench_fail($sformatf("%0d correctable errors reported, expected 6", seen_ce - corrected));
  endtask

  // One bit position flipped in both groups of all eight directory words
  // of a set; positions 63 to 70 are check bits.
  task automatic flip_all_words(int set, int position);
    for (int index = 0; index < 8; index++)
      flip_one_word(set, index, position);
  endtask

  // Words are numbered in write-back order: way 14 words 0 to 3, then way 15.
  task automatic flip_one_word(int set, int index, int position);
    int way = index / 4;
    int word = index % 4;
    if (position < 63) begin
      flip_data(set, way, word, (128'h1 << position) | (128'h1 << (63 + position)));
    end else begin
      bit [63:0] mask = '0;
      mask[16 * word + position - 63]     = 1'b1;
      mask[16 * word + 8 + position - 63] = 1'b1;
      flip_check(set, way, mask);
    end
  endtask

  // Each round flips one bit position in all eight words, so eight lookups
  // each write back one word and pulse status_ce, and a ninth finds the set
  // clean. Word J is flipped again after J+1 lookups: if the words were
  // written back in order that flip makes an error, otherwise it removes
  // one, and the count of pulses differs. In a check-bit round the first
  // lookup of each way corrects the whole way, whose check codes share one
  // word, so the round gives three pulses.
  task automatic sweep_set(int set, bit [41:0] lines[$], int agents[$], string what);
    longint corrected;
    int     turn = 0;
    for (int position = 0; position < 63 + 8; position++) begin
      int j = position % 8;
      int pulses = position < 63 ? 9 : 3;
      corrected = seen_ce;
      flip_all_words(set, position);
      step(2);
      repeat (j + 1) begin
        send(PORT_MESH, lines[turn % lines.size()], OP_READ_SHARED, agents[turn % agents.size()]);
        turn++;
      end
      wait_quiet($sformatf("%s, bit %0d: first %0d words written back", what, position, j + 1));
      flip_one_word(set, j, position);
      step(2);
      repeat (9 - j) begin
        send(PORT_MESH, lines[turn % lines.size()], OP_READ_SHARED, agents[turn % agents.size()]);
        turn++;
      end
      wait_quiet($sformatf("%s, bit %0d: word %0d flipped again and every word written back",
                           what, position, j));
      if (seen_ce - corrected != pulses)
        bench_fail($sformatf("%s, bit %0d: %0d status_ce pulses, expected %0d", what, position,
                             seen_ce - corrected, pulses));
      if (model.set_faulty(set))
        bench_fail($sformatf("%s, bit %0d: the model still holds an error", what, position));
    end
  endtask

  // Correction write-back of every bit of every directory word, in a set
  // with one shared line (mostly zeros) and in a set whose 24 entries have
  // tags of nearly all ones and all twelve agents present.
  task automatic case_correction_sweep();
    bit [41:0] x = line(508, 28'h0000071);
    bit [41:0] sparse_lines[$];
    bit [41:0] full_lines[$];
    int        sparse_agents[$];
    int        readers[$];
    alone(PORT_MESH, x, OP_READ_SHARED, 1, "line of the correction sweep");
    for (int a = 2; a < 8; a++)
      send(PORT_MESH, x, OP_READ_SHARED, a);
    wait_quiet("sharers of the sweep line");
    sparse_lines.push_back(x);
    for (int a = 1; a < 8; a++)
      sparse_agents.push_back(a);
    sweep_set(508, sparse_lines, sparse_agents, "sparse set");

    for (int i = 0; i < ENTRIES; i++)
      full_lines.push_back(line(509, 28'hfffffff ^ 28'(i)));
    for (int a = 0; a < 12; a++)
      for (int i = 0; i < ENTRIES; i++)
        send(a < 8 ? PORT_MESH : PORT_D2D, full_lines[i], OP_READ_SHARED, a);
    wait_quiet("24 lines shared by every agent");
    for (int a = 0; a < 8; a++)
      readers.push_back((3 * a + 1) % 8);
    sweep_set(509, full_lines, readers, "full set");

    // every presence vector survives the write-backs
    for (int i = 0; i < ENTRIES; i++)
      send(i % 2 ? PORT_D2D : PORT_MESH, full_lines[i], OP_READ_UNIQUE, i % 2 ? 8 + i % 4 : i % 8);
    wait_quiet("ownership of every line of the full set");
  endtask

  // Acknowledgements that nothing waits for are dropped and counted.
  task automatic case_stray();
    bit [41:0] x = line(601, 28'h0000001);
    bit [41:0] y = line(601, 28'h0000002);
    longint    strays = seen_stray;
    acks[PORT_MESH].add(cycle + 1, ack_word(2, 5, 3, line(600, 28'h1)));
    step(10);
    acks[PORT_D2D].add(cycle + 1, ack_word(3, 9, 9, line(600, 28'h1)));
    step(10);
    acks[PORT_MESH].add(cycle + 1, ack_word(ACK_PROBE, 17, 3, line(600, 28'h2)));
    step(10);
    acks[PORT_D2D].add(cycle + 1, ack_word(ACK_COMPLETION, 33, 10, line(600, 28'h2)));
    wait_quiet("stray acknowledgements while idle");

    // wrong-agent completion and an unasked probe ack on a live entry
    settings.completion_extra[PORT_MESH] = 60;
    stray_after_grant_agent = 1;
    send(PORT_MESH, x, OP_READ_SHARED, 1);
    send(PORT_D2D, x, OP_READ_UNIQUE, 8, -1, 3);
    wait_quiet("stray acknowledgements on a live entry");

    // a second probe ack from one agent
    alone(PORT_MESH, y, OP_READ_SHARED, 1, "first sharer of the duplicate case");
    alone(PORT_MESH, y, OP_READ_SHARED, 2, "second sharer of the duplicate case");
    duplicate_probe_ack = 1'b1;
    send(PORT_MESH, y, OP_READ_UNIQUE, 3);
    wait_quiet("duplicate probe acknowledgement");
    settings.completion_extra[PORT_MESH] = 0;
    if (seen_stray - strays != 7)
      bench_fail($sformatf("%0d stray acknowledgements counted, expected 7", seen_stray - strays));
  endtask

  // Broadcast mode after a reset with a request on its first edge.
  task automatic case_broadcast_mode();
    want_reset = 1'b1;
    step(2);
    config_broadcast = 1'b1;
    model.broadcast  = 1'b1;
    step(2);
    send(PORT_MESH, line(700, 28'h0000001), OP_READ_SHARED, 1);
    want_reset = 1'b0;
    wait_ready();
    wait_quiet("broadcast read in the first cycle after clearing");
    step(18);
    alone(PORT_D2D,  line(700, 28'h0000001), OP_READ_UNIQUE, 9, "broadcast read unique");
    alone(PORT_MESH, line(700, 28'h0000002), OP_READ_UNIQUE, 2, "broadcast read unique, miss");
    alone(PORT_D2D,  line(701, 28'h0000001), OP_READ_SHARED, 11, "broadcast remote read shared");
    alone(PORT_MESH, line(700, 28'h0000001), OP_READ_SHARED, 0, "broadcast read shared, hit");
  endtask

  // ----------------------------------------------------------------------
  // Protocol run: the counterexamples of the protocol models
  // ----------------------------------------------------------------------

  function automatic int mesh_agent(int i);
    return i % 8;
  endfunction

  function automatic int d2d_agent(int i);
    return 8 + i % 4;
  endfunction

  task automatic run_protocol();
    settings.ack_any_order = 1'b0;
    set_latency(3, 6, 5, 9);
    start_up();
    case_unique_victim();
    case_modified_downgrade();
    case_stale_eviction();
    case_same_set_burst();
    case_update_slot();
    case_victim_retry();
    case_returned_reservation(8);
    case_returned_reservation(40);
    case_buffer_wait();
    case_held_entries();
    case_queue_positions();
    case_buffer_reservation();
    $display("protocol: %0d uncontended latency checks", model.latency_checks);
  endtask

  // M4: directory victims held unique. Every entry of the set is unique, so
  // each new line evicts an owner whose data go to the victim's cache way or
  // to memory ahead of the request's own fill.
  task automatic case_unique_victim();
    int        set = 140;
    longint    way_writes = model.victim_way_writes;
    longint    memory_writes = model.victim_memory_writes;
    longint    flagged = model.victim_flag_after_write;
    longint    missed = model.missed_dirty_evictions;
    for (int i = 0; i < ENTRIES; i++)
      if (i % 3 == 2)
        send(PORT_D2D, line(set, 28'h0e00000 + i), OP_READ_UNIQUE, d2d_agent(i), -1, 2 * i);
      else
        send(PORT_MESH, line(set, 28'h0e00000 + i), OP_READ_UNIQUE, mesh_agent(i), -1, 2 * i);
    wait_quiet("directory set of unique lines");

    // entry 0 is the first victim; its owner's dirty eviction waits behind
    // the victim's hold and then misses
    send(PORT_MESH, line(set, 28'h0e10000), OP_READ_SHARED, 5);
    send(PORT_MESH, line(set, 28'h0e00000), OP_EVICT_DIRTY, mesh_agent(0), -1, 1);
    wait_quiet("eviction of a unique victim by its owner");
    if (model.missed_dirty_evictions == missed)
      bench_fail("the owner's eviction of a unique victim did not miss");

    for (int i = 1; i < 20; i++)
      if (i % 4 == 3)
        alone(PORT_D2D, line(set, 28'h0e10000 + i), i % 2 ? OP_READ_UNIQUE : OP_READ_SHARED,
              d2d_agent(i), "remote read that evicts a unique entry");
      else
        alone(PORT_MESH, line(set, 28'h0e10000 + i), i % 2 ? OP_READ_UNIQUE : OP_READ_SHARED,
              mesh_agent(i + 3), "read that evicts a unique entry");
    if (model.victim_way_writes == way_writes)
      bench_fail("no unique victim was written to its cache way");
    if (model.victim_memory_writes == memory_writes)
      bench_fail("no unique victim was written to memory");

    // A remote line held unique ends up in entry 0 and in the first way
    // whose replacement bit is clear, so the read that evicts it fills the
    // way that the owner's write has just made dirty. Clean evictions by an
    // agent that holds nothing mark the other entries and ways as used
    // without changing them.
    for (int i = 0; i < ENTRIES; i++)
      send(PORT_MESH, line(145, 28'h0e20000 + i), OP_READ_SHARED, i % 7, -1, i);
    wait_quiet("directory set for a fill over the victim's way");
    send(PORT_MESH, line(145, 28'h0e20000), OP_EVICT_CLEAN, 0);
    send(PORT_D2D, line(145, 28'h0e2ffff), OP_READ_UNIQUE, 11, -1, 4);
    wait_quiet("unique line in entry 0");
    for (int i = 1; i < ENTRIES; i++)
      send(PORT_MESH, line(145, 28'h0e20000 + i), OP_EVICT_CLEAN, 7);
    wait_quiet("replacement bits marked around the unique line");
    alone(PORT_MESH, line(145, 28'h0e30000), OP_READ_SHARED, 5,
          "read whose fill takes the way of its unique victim");
    if (model.victim_flag_after_write == flagged)
      bench_fail("no fill took the way that a victim's write made dirty");
  endtask

  // M5: a read shared of a line that another agent holds unique writes the
  // owner's data into the cache, at its way or at a newly allocated one.
  task automatic case_modified_downgrade();
    int        set = 150;
    bit [41:0] x = line(set, 28'h0d00001);
    bit [41:0] y = line(set, 28'h0d00002);
    longint    writes = model.downgrade_writes;
    longint    allocations = model.downgrade_allocations;
    longint    beats;
    tracker.track(x);
    tracker.track(y);
    alone(PORT_MESH, x, OP_READ_UNIQUE, 2, "read unique by the future owner");
    tracker.write(2, x);
    alone(PORT_MESH, x, OP_READ_SHARED, 5, "downgrade of a modified owner, cache hit");
    alone(PORT_D2D,  x, OP_READ_SHARED, 9, "remote read after a downgrade");
    if (model.downgrade_writes != writes + 1)
      bench_fail("the downgrade did not write the owner's data into its way");

    // the owner's line leaves the cache, and every way is dirty
    alone(PORT_D2D, y, OP_READ_UNIQUE, 10, "remote read unique by the future owner");
    tracker.write(10, y);
    for (int i = 0; i < WAYS; i++)
      send(PORT_MESH, line(set, 28'h0d10000 + i), OP_READ_UNIQUE, mesh_agent(i), -1, 2 * i);
    wait_quiet("fourteen owners in the downgrade set");
    for (int i = 0; i < WAYS; i++)
      send(PORT_MESH, line(set, 28'h0d10000 + i), OP_EVICT_DIRTY, mesh_agent(i), -1, 2 * i);
    wait_quiet("fourteen dirty evictions in the downgrade set");
    beats = model.victim_beats;
    alone(PORT_MESH, y, OP_READ_SHARED, 4, "downgrade of a remote owner whose line left the cache");
    if (model.downgrade_allocations != allocations + 1)
      bench_fail("the downgrade of an uncached line did not allocate a way");
    if (model.victim_beats == beats)
      bench_fail("the downgrade's allocation did not take a dirty way");
    alone(PORT_D2D, y, OP_READ_SHARED, 11, "remote read after a downgrade that allocated");

    // a reader right behind the downgrade is served after the owner's write
    alone(PORT_MESH, x, OP_READ_UNIQUE, 6, "second owner of the first line");
    expect_version(6, x, 1, "second owner of the first line, after its way was evicted");
    tracker.write(6, x);
    send(PORT_MESH, x, OP_READ_SHARED, 7);
    send(PORT_D2D,  x, OP_READ_SHARED, 8, -1, 1);
    wait_quiet("reader right behind a downgrade");
    expect_version(8, x, 2, "reader right behind a downgrade");
  endtask

  // M6: a dirty eviction whose requester lost the line to a probe before its
  // lookup sends no data-bank command.
  task automatic case_stale_eviction();
    int        set = 160;
    bit [41:0] x = line(set, 28'h0c00001);
    bit [41:0] y = line(set, 28'h0c00002);
    longint    stale = model.stale_evictions;
    longint    missed = model.missed_dirty_evictions;
    tracker.track(x);
    tracker.track(y);
    alone(PORT_MESH, x, OP_READ_UNIQUE, 1, "read unique by the first owner");
    tracker.write(1, x);
    send(PORT_MESH, x, OP_READ_UNIQUE, 0);
    send(PORT_MESH, x, OP_EVICT_DIRTY, 1, -1, 1);
    wait_quiet("dirty eviction after a probe took the line");
    expect_version(0, x, 1, "owner after a stale eviction");

    // the mesh read of the same cycle goes first, so the die's eviction is stale
    alone(PORT_D2D, y, OP_READ_UNIQUE, 8, "read unique by a remote owner");
    tracker.write(8, y);
    send(PORT_MESH, y, OP_READ_UNIQUE, 3);
    send(PORT_D2D,  y, OP_EVICT_DIRTY, 8);
    wait_quiet("remote dirty eviction behind a mesh read of the same cycle");
    expect_version(3, y, 1, "owner after a stale remote eviction");
    if (model.stale_evictions != stale + 2)
      bench_fail($sformatf("%0d stale dirty evictions, expected 2", model.stale_evictions - stale));

    // the new owner's own eviction writes, and a repeat misses
    tracker.write(0, x);
    alone(PORT_MESH, x, OP_EVICT_DIRTY, 0, "dirty eviction by the new owner");
    alone(PORT_MESH, x, OP_EVICT_DIRTY, 0, "dirty eviction of a line no longer held");
    if (model.missed_dirty_evictions != missed + 1)
      bench_fail("the repeated dirty eviction did not miss");
    alone(PORT_MESH, x, OP_READ_SHARED, 5, "read after the new owner's write-back");
    expect_version(5, x, 2, "read after the new owner's write-back");
  endtask

  // P1: lookups of one set in consecutive cycles, each of which must see the
  // update of the one before.
  task automatic case_same_set_burst();
    int        set = 170;
    bit [41:0] x = line(set, 28'h0b00001);
    longint    victims;
    // the model's trace: a mesh and a remote request to one line in one cycle
    alone(PORT_MESH, x, OP_READ_SHARED, 1, "first sharer of the burst set");
    send(PORT_MESH, x, OP_READ_UNIQUE, 2);
    send(PORT_D2D,  x, OP_READ_SHARED, 9);
    wait_quiet("read unique and remote read shared of one line in one cycle");

    // new lines in consecutive cycles take consecutive entries and ways
    for (int i = 0; i < 4; i++) begin
      send(PORT_MESH, line(set, 28'h0b10000 + 2 * i), OP_READ_SHARED, mesh_agent(i));
      send(PORT_D2D,  line(set, 28'h0b10000 + 2 * i + 1), OP_READ_UNIQUE, d2d_agent(i));
    end
    wait_quiet("eight new lines of one set in four cycles");

    // the cache set fills, then misses in a row follow the replacement bits
    for (int i = 8; i < 15; i++)
      send(PORT_MESH, line(set, 28'h0b10000 + i), OP_READ_SHARED, mesh_agent(i));
    wait_quiet("cache ways of the burst set filled");
    for (int i = 15; i < 19; i++) begin
      send(PORT_MESH, line(set, 28'h0b10000 + 2 * i), OP_READ_SHARED, mesh_agent(i));
      send(PORT_D2D,  line(set, 28'h0b10000 + 2 * i + 1), OP_READ_SHARED, d2d_agent(i));
    end
    wait_quiet("misses in consecutive cycles over a full cache set");

    // all 24 entries are valid: reads in a row each evict a different entry
    victims = model.directory_victims;
    for (int i = 0; i < 3; i++) begin
      send(PORT_MESH, line(set, 28'h0b20000 + 2 * i), OP_READ_SHARED, mesh_agent(i + 4));
      send(PORT_D2D,  line(set, 28'h0b20000 + 2 * i + 1), OP_READ_UNIQUE, d2d_agent(i + 1));
    end
    wait_quiet("directory evictions in consecutive cycles");
    if (model.directory_victims < victims + 6)
      bench_fail("the burst into a full directory set evicted fewer than six entries");

    // an eviction and a read of other lines of the set right behind each other
    send(PORT_MESH, line(set, 28'h0b10000), OP_EVICT_CLEAN, mesh_agent(0));
    send(PORT_MESH, line(set, 28'h0b30000), OP_READ_UNIQUE, 6);
    send(PORT_MESH, line(set, 28'h0b10000), OP_READ_SHARED, 7);
    wait_quiet("eviction and reads of one set in consecutive cycles");
  endtask

  // P2: two requests to different sets at every spacing from 0 to 9 cycles,
  // so that one falls in the other's update slot; later reads show both
  // updates.
  task automatic case_update_slot();
    for (int spacing = 0; spacing < 10; spacing++) begin
      bit [41:0] x = line(180 + spacing, 28'h0a10000 + spacing);
      bit [41:0] y = line(200 + spacing, 28'h0a20000 + spacing);
      send(PORT_MESH, x, OP_READ_SHARED, 1);
      send(PORT_D2D,  y, OP_READ_SHARED, 9, -1, spacing);
      wait_quiet("first reads of the spaced pair");
      send(PORT_MESH, x, OP_READ_UNIQUE, 3);
      send(PORT_D2D,  y, OP_READ_UNIQUE, 10, -1, spacing);
      wait_quiet("ownership requests of the spaced pair");
      send(PORT_D2D,  y, OP_READ_SHARED, 11);
      send(PORT_MESH, x, OP_READ_SHARED, 4, -1, spacing);
      wait_quiet("downgrades of the spaced pair");
    end
  endtask

  // P3: reads chosen together count the entries that each reserves, and
  // evictions, which take no entry, pass a full conflict buffer.
  task automatic case_buffer_reservation();
    int     full_a = 240;
    int     full_b = 241;
    longint limit;
    longint releases;
    longint mesh_seen;
    longint d2d_seen;
    bit     evicted;
    bit     granted;
    longint sent;
    for (int i = 0; i < ENTRIES; i++) begin
      send(PORT_MESH, line(full_a, 28'h0900000 + i), OP_READ_SHARED, mesh_agent(i));
      send(PORT_D2D,  line(full_b, 28'h0900000 + i), OP_READ_SHARED, d2d_agent(i));
    end
    wait_quiet("two full directory sets");

    // 62 reads whose completions come late leave two entries free
    settings.completion_extra[PORT_MESH] = 900;
    settings.completion_extra[PORT_D2D]  = 900;
    for (int i = 0; i < 62; i++)
      if (i % 2 == 0)
        send(PORT_MESH, line(250 + i, 28'h0910000 + i), OP_READ_SHARED, mesh_agent(i));
      else
        send(PORT_D2D, line(250 + i, 28'h0910000 + i), OP_READ_SHARED, d2d_agent(i));
    wait_granted("62 reads with late completions", 1000);
    if (model.holds.size() != 62)
      bench_fail($sformatf("%0d conflict buffer entries in use, expected 62", model.holds.size()));

    // two reads that each evict need four entries: one waits for releases
    settings.completion_extra[PORT_MESH] = 0;
    settings.completion_extra[PORT_D2D]  = 0;
    send(PORT_MESH, line(full_a, 28'h0920000), OP_READ_SHARED, 3);
    send(PORT_D2D,  line(full_b, 28'h0920000), OP_READ_SHARED, 10);
    limit = cycle + 400;
    while (model.holds.size() != 62 || !model.idle() ||
           planned[0].size() + planned[1].size() > 0 || req_valid[0] || req_valid[1]) begin
      if (cycle > limit) begin
        bench_fail($sformatf("the two evicting reads did not finish;%s", model.open_items()));
        break;
      end
      step();
    end
    if (model.most_holds != 64)
      bench_fail($sformatf("the conflict buffer held at most %0d entries, expected 64",
                           model.most_holds));

    // A read with a victim takes the last two entries, and every
    // acknowledgement of it comes late. An eviction is then served, and a
    // read waits for two releases.
    settings.completion_extra[PORT_MESH] = 900;
    settings.completion_extra[PORT_D2D]  = 900;
    set_latency(900, 900, 900, 900);
    send(PORT_MESH, line(full_a, 28'h0920001), OP_READ_SHARED, 1);
    wait_granted("the last two entries taken", 200);
    settings.completion_extra[PORT_MESH] = 0;
    settings.completion_extra[PORT_D2D]  = 0;
    set_latency(3, 6, 5, 9);
    if (model.holds.size() != 64)
      bench_fail($sformatf("%0d conflict buffer entries in use, expected 64", model.holds.size()));
    releases  = model.releases;
    mesh_seen = responses_seen[PORT_MESH];
    d2d_seen  = responses_seen[PORT_D2D];
    send(PORT_MESH, line(333, 28'h0930000), OP_EVICT_CLEAN, 6);
    send(PORT_D2D,  line(332, 28'h0930000), OP_READ_SHARED, 9);
    evicted = 1'b0;
    granted = 1'b0;
    sent    = cycle;
    limit   = cycle + 1500;
    while (!(evicted && granted) && cycle < limit) begin
      step();
      if (!evicted && responses_seen[PORT_MESH] > mesh_seen) begin
        evicted = 1'b1;
        if (model.releases > releases)
          bench_fail($sformatf({"the eviction waited for conflict buffer entries: sent in ",
                                "cycle %0d, answered after %0d releases"},
                               sent, model.releases - releases));
      end
      if (!granted && responses_seen[PORT_D2D] > d2d_seen) begin
        granted = 1'b1;
        if (model.releases < releases + 2)
          bench_fail($sformatf({"a read was looked up with fewer than two conflict buffer ",
                                "entries free: sent in cycle %0d, answered after %0d releases"},
                               sent, model.releases - releases));
      end
    end
    if (!evicted || !granted)
      bench_fail("the eviction or the read beside a full conflict buffer was never answered");
    wait_quiet("conflict buffer drained", 3000);
  endtask

  // Fills a directory set with 24 lines, entry E shared by mesh agent E % 8.
  task automatic fill_directory_set(int set, bit [27:0] base);
    for (int i = 0; i < ENTRIES; i++)
      send(PORT_MESH, line(set, base + i), OP_READ_SHARED, mesh_agent(i));
    wait_quiet($sformatf("directory set %0d filled", set));
  endtask

  // Reads of every line of a full set by an agent already present, so the
  // entries stay as they are and every line is held.
  task automatic hold_directory_set(int set);
    for (int e = 0; e < ENTRIES; e++)
      hold_entry(set, e);
  endtask

  task automatic hold_entry(int set, int entry);
    int agent = model.only_agent(model.entry_presence[set][entry]);
    send(agent < 8 ? PORT_MESH : PORT_D2D, line(set, model.entry_tag[set][entry]), OP_READ_SHARED,
         agent);
  endtask

  // Reads of new lines in sets of their own, mesh agents in turn.
  task automatic hold_other_lines(int count, int first_set, bit [27:0] base);
    for (int i = 0; i < count; i++)
      send(PORT_MESH, line(first_set + i, base + i), OP_READ_SHARED, mesh_agent(i));
  endtask

  // Waits for the first answer on a port or the first release, whichever
  // comes first, and fails if the release came first.
  task automatic expect_answer_before_release(int port, string what, int limit);
    longint releases = model.releases;
    longint seen = responses_seen[port];
    longint start = cycle;
    while (responses_seen[port] == seen && model.releases == releases) begin
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: no answer in %0d cycles", what, limit));
        return;
      end
      step();
    end
    if (responses_seen[port] == seen)
      bench_fail($sformatf("%s: answered only after a conflict buffer entry was released", what));
  endtask

  // P4: a read that finds all 24 entries of its set held is answered only
  // after an entry of its set is released. A read of another set passes it
  // while enough conflict buffer entries are free.
  task automatic case_victim_retry();
    int set = 400;
    fill_directory_set(set, 28'h0600000);
    settings.completion_extra[PORT_MESH] = 800;
    settings.completion_extra[PORT_D2D]  = 800;
    hold_directory_set(set);
    wait_granted("every entry of a full set held", 600);
    send(PORT_MESH, line(set, 28'h0620000), OP_READ_SHARED, 5);
    step(40);
    send(PORT_D2D, line(450, 28'h0620000), OP_READ_SHARED, 10);
    expect_answer_before_release(PORT_D2D, "read of another set beside a read with no eligible victim",
                                 600);
    settings.completion_extra[PORT_MESH] = 0;
    settings.completion_extra[PORT_D2D]  = 0;
    wait_quiet("read with no eligible victim, looked up again after the releases", 4000);
  endtask

  // Two reads that each need a victim are requested in one cycle while two
  // conflict buffer entries are free, so one of them waits for a release.
  // A stuck bit in the second read's set makes each of its lookups pulse
  // status_ce. Nothing is freed until the first release, so the read may
  // be looked up at most once before it and once for each release after.
  task automatic case_buffer_wait();
    int     first_set = 490;
    int     second_set = 491;
    longint corrected;
    longint releases;
    longint limit;
    fill_directory_set(first_set, 28'h0900000);
    fill_directory_set(second_set, 28'h0900000);
    settings.completion_extra[PORT_MESH] = 1000;
    settings.completion_extra[PORT_D2D]  = 1000;
    hold_other_lines(62, 250, 28'h0940000);
    wait_granted("62 conflict buffer entries taken", 1000);
    stick_data(second_set, 0, 0, 128'h1 << 28, 128'h0);
    set_latency(300, 300, 300, 300);
    step(2);
    corrected = seen_ce;
    releases  = model.releases;
    send(PORT_MESH, line(first_set, 28'h0920000), OP_READ_SHARED, 3);
    send(PORT_D2D,  line(second_set, 28'h0920000), OP_READ_SHARED, 10);
    limit = cycle + 900;
    while (model.releases == releases && cycle < limit)
      step();
    if (seen_ce - corrected > 1)
      bench_fail($sformatf("a read was looked up %0d times while fewer than two conflict buffer entries were free",
                           seen_ce - corrected));
    settings.completion_extra[PORT_MESH] = 0;
    settings.completion_extra[PORT_D2D]  = 0;
    set_latency(3, 6, 5, 9);
    model.ce_max += 1 + 2 * 64;
    wait_quiet("reads that need a victim beside a nearly full conflict buffer", 4000);
    if (seen_ce - corrected > 2 + model.releases - releases)
      bench_fail($sformatf("a read waiting for conflict buffer entries was looked up %0d times for %0d releases",
                           seen_ce - corrected, model.releases - releases));
    unstick_data(second_set, 0, 0);
  endtask

  // A read with no eligible victim is looked up when every entry but the
  // pair P and P+1 and the last is taken, so it reserves the pair. It
  // gives the pair back when it decides to wait (section 5.8), so two of
  // the reads that follow take the pair. No entry may serve two lines,
  // and once all is released the pair must be free again, because the full
  // buffer of the reservation case needs all 64 entries.
  task automatic case_returned_reservation(int pair);
    int set = 400;
    int others = 63 - ENTRIES;
    int first = pair >= ENTRIES ? 0 : pair + 2;
    longint limit;
    settings.completion_extra[PORT_MESH] = 1200;
    settings.completion_extra[PORT_D2D]  = 1200;
    entry_completion_extra[pair]     = 200;
    entry_completion_extra[pair + 1] = 200;
    hold_other_lines(first, 340, 28'h0630000 + 28'(pair << 8));
    wait_granted("lines below the pair", 600);
    hold_directory_set(set);
    wait_granted("every entry of the full set held", 600);
    hold_other_lines(others - first, 340 + first, 28'h0630000 + 28'(pair << 8) + 28'(first));
    wait_granted("63 entries taken", 600);
    entry_completion_extra.delete();
    if (model.holds.size() != 63)
      bench_fail($sformatf("%0d conflict buffer entries in use, expected 63", model.holds.size()));
    limit = cycle + 600;
    while (model.holds.size() > 61 && cycle < limit)
      step();
    if (model.holds.size() != 61)
      bench_fail($sformatf("entries %0d and %0d were not released alone", pair, pair + 1));
    step(10);
    send(PORT_MESH, line(set, 28'h0640000 + 28'(pair)), OP_READ_SHARED, 6);
    step(40);
    for (int i = 0; i < 3; i++)
      send(PORT_D2D, line(452 + i, 28'h0640000 + 28'(pair)), OP_READ_SHARED, d2d_agent(i));
    step(150);
    settings.completion_extra[PORT_MESH] = 0;
    settings.completion_extra[PORT_D2D]  = 0;
    // The waiting read holds no entry and no reservation (section 5.8), so
    // two of the reads take the three free entries down to one, and the
    // third waits for two to be free.
    if (model.holds.size() != 63)
      bench_fail($sformatf("%0d conflict buffer entries in use beside the waiting read, expected 63",
                           model.holds.size()));
    wait_quiet($sformatf("reads behind the reservation of entries %0d and %0d", pair, pair + 1), 4000);
  endtask

  // Victim choice skips held entries wherever they sit. In each pass 23
  // entries of a full set are held by conflict buffer entries that start
  // at an offset and follow a rotated order, so that the pairs of buffer
  // entry and directory entry differ from pass to pass. Only entry F is
  // free, and it alone is marked as recently used, so the NRU rule would
  // pick any held entry that victim choice failed to skip.
  task automatic case_held_entries();
    int     set = 410;
    longint skips = model.held_skips;
    fill_directory_set(set, 28'h0700000);
    for (int pass = 0; pass < 12; pass++) begin
      int offset = (13 * pass) % 40;
      int start = (2 * pass) % ENTRIES;
      int free_entry = (7 * pass) % ENTRIES;

      // F's replacement bit clear, so that marking the others cannot wrap
      if (model.entry_recent[set][free_entry]) begin
        for (int e = 0; e < ENTRIES; e++)
          if (e != free_entry && !model.entry_recent[set][e])
            mark_entry_by_eviction(set, e);
        wait_quiet("replacement bit of the free entry cleared");
      end

      settings.completion_extra[PORT_MESH] = 400;
      settings.completion_extra[PORT_D2D]  = 400;
      hold_other_lines(offset, 420, 28'h0710000 + 28'(pass << 8));
      wait_granted("conflict buffer entries below the offset", 400);
      for (int t = 0; t < ENTRIES; t++)
        if ((start + t) % ENTRIES != free_entry)
          hold_entry(set, (start + t) % ENTRIES);
      wait_granted("23 entries of the set held", 400);
      settings.completion_extra[PORT_MESH] = 0;
      settings.completion_extra[PORT_D2D]  = 0;

      // marking F sets every bit, so all but F's are cleared
      mark_entry_by_eviction(set, free_entry);
      send(PORT_MESH, line(set, 28'h0720000 + 28'(pass)), OP_READ_SHARED, mesh_agent(pass), -1, 4);
      wait_quiet($sformatf("victim choice with 23 held entries, pass %0d", pass), 3000);
    end
    if (model.held_skips < skips + 12)
      bench_fail($sformatf("victim choice passed a held entry in only %0d of 12 passes",
                           model.held_skips - skips));
  endtask

  // A clean eviction by an agent that holds nothing hits the entry and
  // marks it as used without changing it.
  task automatic mark_entry_by_eviction(int set, int entry);
    bit [11:0] present = model.entry_presence[set][entry];
    int        agent = 0;
    while (present[agent])
      agent++;
    send(agent < 8 ? PORT_MESH : PORT_D2D, line(set, model.entry_tag[set][entry]), OP_EVICT_CLEAN,
         agent);
  endtask

  // Requests to one set keep their order wherever they sit in the queue.
  // Each round holds a line X, parks a varying number of requests behind
  // another held line, and then sends a read of X and, a cycle later, a
  // read of another line of X's set from the other port; the second must
  // wait for the first. The rounds move the waiting read through the queue
  // positions.
  task automatic case_queue_positions();
    int set = 470;
    int parked_set = 471;
    for (int round = 0; round < 24; round++) begin
      bit [41:0] x = line(set, 28'h0800000 + 28'(round));
      bit [41:0] y = line(set, 28'h0810000 + 28'(round));
      bit [41:0] z = line(parked_set, 28'h0820000 + 28'(round));
      int        first_port = round % 2;
      int        parked = round % 7;
      settings.completion_extra[PORT_MESH] = 60;
      settings.completion_extra[PORT_D2D]  = 60;
      send(PORT_MESH, x, OP_READ_SHARED, mesh_agent(round));
      send(PORT_D2D,  z, OP_READ_SHARED, d2d_agent(round));
      wait_granted("lines of the queue round held", 200);
      settings.completion_extra[PORT_MESH] = 0;
      settings.completion_extra[PORT_D2D]  = 0;
      for (int i = 0; i < parked; i++)
        send(PORT_D2D, z, OP_READ_SHARED, d2d_agent(round + 1 + i));
      step(parked + 1);
      if (first_port == PORT_MESH) begin
        send(PORT_MESH, x, OP_READ_UNIQUE, mesh_agent(round + 3));
        send(PORT_D2D,  y, OP_READ_SHARED, d2d_agent(round + 2), -1, 1);
      end else begin
        send(PORT_D2D,  x, OP_READ_UNIQUE, d2d_agent(round + 3));
        send(PORT_MESH, y, OP_READ_SHARED, mesh_agent(round + 2), -1, 1);
      end
      wait_quiet($sformatf("queue round %0d: a younger read of the set behind a held line", round),
                 2000);
    end
  endtask

  // Waits until every planned request has been looked up and answered.
  task automatic wait_granted(string what, int limit);
    longint start = cycle;
    step();
    while (planned[0].size() + planned[1].size() > 0 || req_valid[0] || req_valid[1] ||
           !model.answered()) begin
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: not answered in %0d cycles;%s", what, limit, model.open_items()));
        return;
      end
      step();
    end
  endtask

  // ----------------------------------------------------------------------
  // Waiting run: reads whose set has no eligible victim (the interface
  // specification, section 5.8)
  // ----------------------------------------------------------------------

  // Completions are withheld by a due cycle far beyond any run, and sent
  // one at a time in a chosen cycle.
  localparam int PARKED = 100_000_000;

  localparam int QUEUE_ENTRIES = 16;

  task automatic park_completions();
    settings.completion_extra[PORT_MESH] = PARKED;
    settings.completion_extra[PORT_D2D]  = PARKED;
  endtask

  function automatic bit parked(ack_item item);
    return item.due > cycle + PARKED / 2;
  endfunction

  // Every withheld acknowledgement is sent, one per port and cycle.
  task automatic unpark_all();
    settings.completion_extra[PORT_MESH] = 0;
    settings.completion_extra[PORT_D2D]  = 0;
    for (int p = 0; p < 2; p++)
      foreach (acks[p].items[i])
        if (parked(acks[p].items[i]))
          acks[p].items[i].due = cycle + 1;
  endtask

  // Conflict buffer entry of the read that holds a line, from its grant.
  function automatic int entry_of_line(bit [41:0] addr);
    foreach (model.holds[i])
      if (!model.holds[i].victim && model.holds[i].addr == addr)
        return model.holds[i].entry;
    return -1;
  endfunction

  // The withheld completion of the read that holds a line is due in cycle
  // `at`, so that it is transferred then if its port is free. Returns the
  // conflict buffer entry that it frees.
  function automatic int schedule_completion(int port, bit [41:0] addr, longint at);
    int entry = entry_of_line(addr);
    if (entry >= 0)
      foreach (acks[port].items[i])
        if (parked(acks[port].items[i]) && acks[port].items[i].word[1:0] == ACK_COMPLETION &&
            acks[port].items[i].word[7:2] == entry) begin
          acks[port].items[i].due = at;
          return entry;
        end
    bench_fail($sformatf("no withheld completion for line %h (entry %0d)", addr, entry));
    return -1;
  endfunction

  // The one withheld probe acknowledgement on a port is due in cycle `at`.
  // Returns the conflict buffer entry that it names.
  function automatic int schedule_probe_ack(int port, longint at);
    int found = -1;
    foreach (acks[port].items[i])
      if (parked(acks[port].items[i]) && acks[port].items[i].word[1:0] == ACK_PROBE) begin
        if (found >= 0)
          bench_fail("more than one withheld probe acknowledgement");
        found = i;
      end
    if (found < 0) begin
      bench_fail("no withheld probe acknowledgement");
      return -1;
    end
    acks[port].items[found].due = at;
    return acks[port].items[found].word[7:2];
  endfunction

  // Cycle in which the completion for `entry` was transferred, at or after
  // cycle `from`.
  task automatic wait_completion(int entry, longint from, output longint sent);
    wait_ack(ACK_COMPLETION, entry, from, sent);
  endtask

  task automatic wait_ack(int kind, int entry, longint from, output longint sent);
    longint limit = from + 40;
    sent = -1;
    if (entry < 0)
      return;
    while (ack_edge[kind][entry] < from) begin
      if (cycle > limit) begin
        bench_fail($sformatf("the acknowledgement of kind %0d for entry %0d was not transferred",
                             kind, entry));
        return;
      end
      step();
    end
    sent = ack_edge[kind][entry];
  endtask

  // Sends one request and returns the model's record of it once the slice
  // has taken it.
  task automatic send_caught(int port, bit [41:0] addr, int op, int agent, int delay,
                             output ref_request r);
    int     first_id = model.next_id;
    longint limit = cycle + delay + 400;
    r = null;
    send(port, addr, op, agent, -1, delay);
    while (r == null) begin
      if (cycle > limit) begin
        bench_fail($sformatf("request %h on port %0d was never taken", addr, port));
        return;
      end
      step();
      if (last_request[port] != null && last_request[port].id >= first_id &&
          last_request[port].addr == addr && last_request[port].agent == agent)
        r = last_request[port];
    end
  endtask

  // Waits until every output of a request has been seen.
  task automatic wait_answer(ref_request r, int limit, string what);
    longint start = cycle;
    if (r == null)
      return;
    while (!(r.looked_up && r.outputs_due == 0)) begin
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: not answered in %0d cycles;%s", what, limit, model.open_items()));
        return;
      end
      step();
    end
  endtask

  // First output of a request, as the latency rule of section 5.9 counts
  // it: its data-bank command or first probe, or an eviction's response.
  function automatic longint first_output(ref_request r);
    return r.op >= OP_EVICT_CLEAN ? r.response_valid : r.first_valid;
  endfunction

  function automatic int ce_pulses(longint from, longint to);
    int count = 0;
    foreach (ce_edges[i])
      if (ce_edges[i] >= from && ce_edges[i] <= to)
        count++;
    return count;
  endfunction

  // A request of another set that passes a waiting read. The waiting read
  // holds no reservation and is never chosen, so the request is chosen in
  // cycle 1 and its first output is valid in cycle 7 (sections 5.8, 5.9).
  task automatic await_passing(ref_request r, string what);
    while (r != null && cycle <= r.accepted + 8 && !(r.looked_up && r.outputs_due == 0))
      step();
    if (r != null && !(r.looked_up && r.outputs_due == 0 && first_output(r) == r.accepted + 7 &&
                       r.response_valid == r.accepted + 7))
      bench_fail($sformatf("%s: not answered in cycle 7 after its transfer beside a read that waits for a victim (first output %0d, response %0d)",
                           what, first_output(r) < 0 ? -1 : first_output(r) - r.accepted,
                           r.response_valid < 0 ? -1 : r.response_valid - r.accepted));
    wait_answer(r, 100, {what, ": not answered beside the waiting read"});
    if (r == null || !r.looked_up)
      return;
    $display("waiting: %s: first output %0d and response %0d cycles after the transfer", what,
             first_output(r) - r.accepted, r.response_valid - r.accepted);
  endtask

  // The read that ended its wait, released by a completion in cycle a. It
  // is chosen in cycle a + 3, so its first output and its response, which
  // waits for no probe, are valid in cycle a + 9, and never earlier.
  task automatic check_release(ref_request w, longint a, string what);
    if (w == null || !w.looked_up)
      return;
    if (first_output(w) != a + 9 || w.response_valid != a + 9)
      bench_fail($sformatf("%s: the waiting read's first output is valid in cycle a + %0d and its response in a + %0d after the freeing acknowledgement in cycle a, expected a + 9",
                           what, first_output(w) - a, w.response_valid - a));
    $display("waiting: %s: first output in cycle a + %0d, response in cycle a + %0d", what,
             first_output(w) - a, w.response_valid - a);
  endtask

  // A read of a full set whose 24 entries are all held by reads with
  // withheld completions waits, and a read, an eviction and a second read
  // of other sets pass it. `others` reads of other sets hold entries too,
  // so that 64 - 24 - others entries are free. A stuck bit in the set makes
  // each lookup of it pulse status_ce. The completion of the first read of
  // another set frees an entry, so the waiting read is looked up again and
  // waits again. The completion of a read of the full set ends the wait.
  task automatic case_wait_passing(int set, int others, string what);
    bit [27:0]  base = 28'h0a40000 + 28'(others << 12);
    bit [41:0]  full_lines[$];
    ref_request w;
    ref_request r1;
    ref_request e1;
    ref_request r2;
    longint     c1;
    longint     a;
    int         entry;
    park_completions();
    for (int i = 0; i < ENTRIES; i++) begin
      full_lines.push_back(line(set, base + 28'(i)));
      send(PORT_MESH, full_lines[i], OP_READ_SHARED, mesh_agent(i), -1, 2 * i);
    end
    hold_other_lines(others, set + 1, base + 28'h100);
    wait_granted($sformatf("%s: 24 entries of set %0d and %0d other lines held", what, set, others),
                 1000);
    if (model.holds.size() != ENTRIES + others)
      bench_fail($sformatf("%s: %0d conflict buffer entries in use, expected %0d", what,
                           model.holds.size(), ENTRIES + others));
    stick_data(set, 0, 0, 128'h1 << 28, 128'h0);
    step(4);
    // the model sees only the lookup that ends the wait; two lookups wait
    model.ce_min += 2;
    model.ce_max += 2;

    send_caught(PORT_MESH, line(set, base + 28'h200), OP_READ_SHARED, 5, 0, w);
    step(40);
    if (w != null && w.looked_up)
      bench_fail($sformatf("%s: the read was answered while every entry of its set was held", what));

    send_caught(PORT_D2D, line(set + 60, base + 28'h300), OP_READ_SHARED, 9, 0, r1);
    await_passing(r1, {what, ", read of another set"});
    send_caught(PORT_MESH, line(set + 61, base + 28'h301), OP_EVICT_CLEAN, 2, 0, e1);
    await_passing(e1, {what, ", eviction of another set"});
    step(20);

    // an entry of another set freed: the read is looked up and waits again
    entry = schedule_completion(PORT_D2D, r1.addr, cycle + 2);
    wait_completion(entry, cycle, c1);
    step(40);
    if (w != null && w.looked_up)
      bench_fail($sformatf("%s: the read was answered after an entry of another set was freed",
                           what));
    send_caught(PORT_MESH, line(set + 62, base + 28'h302), OP_READ_UNIQUE, 3, 0, r2);
    await_passing(r2, {what, ", second read of another set"});
    step(20);

    // an entry of the full set freed: the read ends its wait
    entry = schedule_completion(PORT_MESH, full_lines[7], cycle + 2);
    wait_completion(entry, cycle, a);
    wait_answer(w, 200, {what, ": the waiting read after an entry of its set was freed"});
    check_release(w, a, what);
    check_lookups(w, c1, a, what);

    unstick_data(set, 0, 0);
    unpark_all();
    wait_quiet(what, 4000);
  endtask

  // The waiting read is looked up three times: in cycle 1 after its
  // transfer, and in cycles c1 + 3 and a + 3 after the two freeing
  // completions. Each lookup of its set pulses status_ce at one distance k
  // from its choice, taken from the first. The return of its reservations
  // ends no wait, so there is no other pulse.
  task automatic check_lookups(ref_request w, longint c1, longint a, string what);
    longint first = -1;
    longint expected[3];
    int     count;
    if (w == null)
      return;
    step(20);
    foreach (ce_edges[i])
      if (ce_edges[i] > w.accepted) begin
        first = ce_edges[i];
        break;
      end
    expected[0] = first;
    expected[1] = c1 + 3 + (first - w.accepted - 1);
    expected[2] = a + 3 + (first - w.accepted - 1);
    count = ce_pulses(w.accepted + 1, cycle);
    if (count != 3)
      bench_fail($sformatf("%s: the waiting read's set was looked up %0d times, expected 3: once on arrival and once after each of the two freeing completions",
                           what, count));
    for (int i = 1; i < 3; i++)
      if (ce_pulses(expected[i], expected[i]) != 1)
        bench_fail($sformatf("%s: no lookup of the waiting read chosen in cycle %0d, 3 cycles after a freeing completion (status_ce expected in cycle %0d)",
                             what, expected[i] - (first - w.accepted - 1), expected[i]));
  endtask

  // race outcomes so far
  int     race_last_seen;
  bit     race_waited;
  longint race_again;

  // A completion that frees an entry of a read's full set, at every offset
  // from -6 to 12 cycles from the read's transfer: before its lookup reads
  // the holds, between that and its decision, and after it. The read is
  // answered in every case without a further release, and it takes the
  // freed entry. Its own completion is withheld, so the set stays held.
  task automatic case_wait_race(int set);
    bit [27:0] base = 28'h0a50000;
    bit [41:0] held_lines[$];
    park_completions();
    for (int i = 0; i < ENTRIES; i++) begin
      held_lines.push_back(line(set, base + 28'(i)));
      send(PORT_MESH, held_lines[i], OP_READ_SHARED, mesh_agent(i), -1, 2 * i);
    end
    wait_granted("race set held", 1000);
    race_last_seen = -7;
    race_waited    = 1'b0;
    race_again     = -1;
    for (int d = -6; d <= 12; d++) begin
      bit [41:0]  x = line(set, base + 28'h100 + 28'(d + 6));
      bit [41:0]  freed = held_lines.pop_front();
      longint     at = cycle + 12;
      longint     a;
      int         entry;
      ref_request w;
      entry = schedule_completion(PORT_MESH, freed, at + d);
      send_caught(PORT_MESH, x, OP_READ_SHARED, mesh_agent(d + 9), int'(at - cycle - 1), w);
      wait_answer(w, 60 + (d > 0 ? d : 0),
                  $sformatf("read with a release %0d cycles from its transfer", d));
      wait_completion(entry, at + d, a);
      if (w != null && w.accepted != at)
        bench_fail($sformatf("race read taken in cycle %0d, planned for %0d", w.accepted, at));
      if (a != at + d)
        bench_fail($sformatf("race completion transferred in cycle %0d, planned for %0d", a,
                             at + d));
      if (w != null && w.looked_up)
        check_race(w, a, d);
      held_lines.push_back(x);
      step(30);
    end
    unpark_all();
    wait_quiet("reads with a release at every offset from their transfer", 4000);
  endtask

  // Relative to the read's transfer in cycle 0, it is chosen in cycle 1.
  // A release that its lookup sees gives the first output in cycle 7. One
  // that comes after the holds are read and before the decision makes it
  // look up again at once, in a cycle that is not given but is the same
  // for every such offset. After the decision it waits, so it is chosen in
  // d + 3 and answered in d + 9. The slice may count a release up to two
  // cycles before the holds are read, which are read no earlier than the
  // choice, so a release in d <= -2 is always seen. The decision precedes
  // the output in cycle 7, so one in d >= 7 always waits. As d rises the
  // outcomes keep the order seen, looked up again, waited.
  task automatic check_race(ref_request w, longint a, int d);
    string note = "";
    longint t = first_output(w) - w.accepted;
    if (w.uncontended)
      note = " (uncontended: also checked by the latency assertion)";
    $display("waiting: release %0d cycles after the transfer: first output in cycle %0d, response in cycle %0d%s",
             d, t, w.response_valid - w.accepted,
             note);
    if (w.response_valid != first_output(w))
      bench_fail($sformatf("race read, release in cycle %0d: response in cycle %0d, first output in cycle %0d",
                           d, w.response_valid - w.accepted, t));

    // the two ends
    if (d <= -2 && t != 7)
      bench_fail($sformatf("race read, release in cycle %0d before its choice: first output in cycle %0d, expected 7",
                           d, t));
    if (d >= 7 && t != d + 9)
      bench_fail($sformatf("race read, release in cycle %0d after its decision: first output in cycle %0d, expected %0d",
                           d, t, d + 9));

    // one value for every repeated lookup
    if (t != 7 && t != d + 9) begin
      if (race_again < 0)
        race_again = t;
      if (t != race_again || t < 7)
        bench_fail($sformatf("race read, release in cycle %0d: first output in cycle %0d, expected 7 (seen), %0d (waited) or %0d (looked up again at once, as before)",
                             d, t, d + 9, race_again));
    end

    // order of the outcomes
    if (t == 7) begin
      if (d > race_last_seen + 1)
        bench_fail($sformatf("race read: release in cycle %0d seen by the lookup, but not in cycle %0d",
                             d, race_last_seen + 1));
      race_last_seen = d;
    end
    if (race_waited && t != d + 9)
      bench_fail($sformatf("race read, release in cycle %0d: first output in cycle %0d, expected %0d because an earlier release waited",
                           d, t, d + 9));
    if (t != 7 && t == d + 9 && t != race_again)
      race_waited = 1'b1;
  endtask

  // A reset while a read waits for a victim. The slice forgets the read,
  // and a read of the same line offered in the first cycle after clearing
  // is served as in an empty slice, in cycle 7.
  task automatic case_wait_reset(int set);
    bit [27:0]  base = 28'h0a60000;
    ref_request w;
    longint     checks = model.latency_checks;
    int         first = first_cycle_checks;
    park_completions();
    for (int i = 0; i < ENTRIES; i++)
      send(PORT_MESH, line(set, base + 28'(i)), OP_READ_SHARED, mesh_agent(i), -1, 2 * i);
    wait_granted("set held before the reset", 1000);
    send_caught(PORT_MESH, line(set, base + 28'h100), OP_READ_SHARED, 5, 0, w);
    step(30);
    if (w != null && w.looked_up)
      bench_fail("the read before the reset was answered while every entry of its set was held");
    want_reset = 1'b1;
    step(5);
    settings.completion_extra[PORT_MESH] = 0;
    settings.completion_extra[PORT_D2D]  = 0;
    send(PORT_MESH, line(set, base + 28'h100), OP_READ_SHARED, 5);
    want_reset = 1'b0;
    wait_ready();
    wait_quiet("read of the waiting read's line in the first cycle after clearing");
    step(18);
    if (first_cycle_checks != first + 1)
      bench_fail("the read after the reset was not offered in the first cycle after clearing");
    if (model.latency_checks != checks + 1)
      bench_fail("the read after the reset was not checked as uncontended");
    alone(PORT_D2D, line(set, base), OP_READ_UNIQUE, 9, "read of the cleared set");
  endtask

  // A read that waits for a victim, placed in each request queue entry in
  // turn. Mesh requests take the lowest free entries and d2d requests the
  // highest, so the entries on one side of entry k are filled first by
  // evictions of a held line of another set. Evictions take no conflict
  // buffer entry, so every freeing in a round is one that the round makes.
  // The waiting read keeps the entry freed in its set, so the set stays
  // full for the next round.
  task automatic case_wait_queue_entries(int set);
    bit [27:0]  base = 28'h0a80000;
    int         parked_set = set + 40;
    bit [41:0]  full_lines[$];
    bit [41:0]  other_lines[$];

    park_completions();
    for (int i = 0; i < ENTRIES; i++) begin
      full_lines.push_back(line(set, base + 28'(i)));
      send(PORT_MESH, full_lines[i], OP_READ_SHARED, mesh_agent(i), -1, 2 * i);
    end
    for (int i = 0; i < QUEUE_ENTRIES; i++)
      other_lines.push_back(line(set + 1 + i, base + 28'h100 + 28'(i)));
    hold_other_lines(QUEUE_ENTRIES, set + 1, base + 28'h100);
    wait_granted("queue entry case: full set and other lines held", 1000);
    stick_data(set, 0, 0, 128'h1 << 28, 128'h0);
    step(4);

    for (int k = 0; k < QUEUE_ENTRIES; k++) begin
      string      what = $sformatf("read waiting in queue entry %0d", k);
      int         port = k < QUEUE_ENTRIES / 2 ? PORT_MESH : PORT_D2D;
      int         holder_port = port == PORT_MESH ? PORT_D2D : PORT_MESH;
      int         occupied = port == PORT_MESH ? k : QUEUE_ENTRIES - 1 - k;
      int         holder = holder_port == PORT_MESH ? mesh_agent(k) : d2d_agent(k);
      bit [41:0]  held = line(parked_set, base + 28'h200 + 28'(k));
      ref_request occupants[$];
      ref_request w;
      longint     c1;
      longint     a;
      int         entry;

      // queue entries taken behind a held line
      send(holder_port, held, OP_READ_SHARED, holder);
      wait_granted({what, ": parked line held"}, 200);
      for (int i = 0; i < occupied; i++) begin
        ref_request r;
        send_caught(port, held, OP_EVICT_CLEAN,
                    port == PORT_MESH ? mesh_agent(i) : d2d_agent(i), 0, r);
        occupants.push_back(r);
      end
      // the model sees only the lookup that ends the wait; two lookups wait
      model.ce_min += 2;
      model.ce_max += 2;

      send_caught(port, line(set, base + 28'h300 + 28'(k)), OP_READ_SHARED,
                  port == PORT_MESH ? 5 : 9, 0, w);
      step(40);
      if (w != null && w.looked_up)
        bench_fail($sformatf("%s: answered while every entry of its set was held", what));
      foreach (occupants[i])
        if (occupants[i] != null && occupants[i].looked_up)
          bench_fail($sformatf("%s: eviction %0d answered while its line was held", what, i));

      // an entry of another set freed
      entry = schedule_completion(PORT_MESH, other_lines[k], cycle + 2);
      wait_completion(entry, cycle, c1);
      step(40);
      if (w != null && w.looked_up)
        bench_fail($sformatf("%s: answered after an entry of another set was freed", what));

      // an entry of the full set freed
      entry = schedule_completion(PORT_MESH, full_lines[k], cycle + 2);
      wait_completion(entry, cycle, a);
      wait_answer(w, 200, {what, ": after an entry of its set was freed"});
      check_release(w, a, what);
      check_lookups(w, c1, a, what);

      // the parked evictions follow the release of their line
      entry = schedule_completion(holder_port, held, cycle + 2);
      foreach (occupants[i])
        wait_answer(occupants[i], 200,
                    $sformatf("%s: eviction %0d after its line was freed", what, i));
      step(10);
    end

    unstick_data(set, 0, 0);
    unpark_all();
    wait_quiet("reads waiting in every queue entry", 4000);
  endtask

  // What ends a wait. A read of a full set whose entries are all held
  // waits; then the completion of a read of another set that was served by
  // broadcast, because its set's word is uncorrectable, frees an entry that
  // holds no directory entry, and the probe acknowledgement of a directory
  // victim of a third set frees one that does. Each of them wakes the read,
  // which finds no eligible victim and waits again. A completion of a read
  // of the full set then ends the wait.
  task automatic case_wait_wakes(int set);
    bit [27:0]  base = 28'h0a70000;
    int         broken = set + 1;
    int         other = set + 2;
    bit [41:0]  full_lines[$];
    ref_request w;
    ref_request u;
    ref_request v;
    longint     cu;
    longint     cv;
    longint     a;
    int         entry;

    // a full set that nothing holds, and a line in the set to be broken
    for (int i = 0; i < ENTRIES; i++)
      send(PORT_MESH, line(other, base + 28'h100 + 28'(i)), OP_READ_SHARED, mesh_agent(i), -1, 2 * i);
    send(PORT_D2D, line(broken, base + 28'h200), OP_READ_SHARED, 10);
    wait_quiet("sets for the waking case");

    park_completions();
    for (int i = 0; i < ENTRIES; i++) begin
      full_lines.push_back(line(set, base + 28'(i)));
      send(PORT_MESH, full_lines[i], OP_READ_SHARED, mesh_agent(i), -1, 2 * i);
    end
    wait_granted("24 entries of the waking set held", 1000);
    stick_data(set, 0, 0, 128'h1 << 28, 128'h0);
    flip_data(broken, 0, 0, (128'h1 << 1) | (128'h1 << 2));
    step(4);
    // the model sees only the lookup that ends the wait; three lookups wait
    model.ce_min += 3;
    model.ce_max += 3;

    send_caught(PORT_MESH, line(set, base + 28'h300), OP_READ_SHARED, 5, 0, w);
    step(40);

    // a broadcast read of the broken set, answered with the error flag
    send_caught(PORT_MESH, line(broken, base + 28'h301), OP_READ_SHARED, 4, 0, u);
    wait_answer(u, 200, "broadcast read beside the waiting read");
    step(20);
    entry = schedule_completion(PORT_MESH, u.addr, cycle + 2);
    wait_completion(entry, cycle, cu);
    step(40);
    if (w != null && w.looked_up)
      bench_fail("the waiting read was answered after a broadcast read's entry was freed");

    // a read of the third set evicts a victim whose acknowledgement is held
    set_latency(PARKED, PARKED, PARKED, PARKED);
    send_caught(PORT_MESH, line(other, base + 28'h302), OP_READ_SHARED, 6, 0, v);
    wait_answer(v, 100, "read that evicts a victim beside the waiting read");
    set_latency(3, 6, 5, 9);
    step(20);
    entry = schedule_probe_ack(PORT_MESH, cycle + 2);
    wait_ack(ACK_PROBE, entry, cycle, cv);
    step(40);
    if (w != null && w.looked_up)
      bench_fail("the waiting read was answered after a victim of another set was freed");

    // an entry of the full set freed
    entry = schedule_completion(PORT_MESH, full_lines[11], cycle + 2);
    wait_completion(entry, cycle, a);
    wait_answer(w, 200, "the waiting read after an entry of its set was freed");
    check_release(w, a, "waking case");
    check_wakes(w, cu, cv, a);

    unstick_data(set, 0, 0);
    unpark_all();
    wait_quiet("what ends a wait", 4000);
  endtask

  // The read is looked up on arrival and once after each freeing, chosen
  // in cycles cu + 3, cv + 3 and a + 3. The broadcast read's entry wakes it
  // as well, although it holds no directory entry. Each lookup pulses
  // status_ce at one distance from its choice.
  task automatic check_wakes(ref_request w, longint cu, longint cv, longint a);
    longint first = -1;
    longint k;
    if (w == null)
      return;
    step(20);
    foreach (ce_edges[i])
      if (ce_edges[i] > w.accepted) begin
        first = ce_edges[i];
        break;
      end
    k = first - w.accepted - 1;
    $display("waiting: lookups of the waiting read's set after cycles %0d (broadcast read freed) %0d (victim freed) %0d (entry of the set freed): %0d, %0d, %0d",
             cu, cv, a, ce_pulses(cu, cv - 1), ce_pulses(cv, a - 1), ce_pulses(a, cycle));
    if (ce_pulses(w.accepted + 1, cu - 1) != 1)
      bench_fail($sformatf("the waiting read's set was looked up %0d times before any entry was freed, expected once",
                           ce_pulses(w.accepted + 1, cu - 1)));
    if (ce_pulses(cu, cv - 1) != 1 || ce_pulses(cu + 3 + k, cu + 3 + k) != 1)
      bench_fail($sformatf("the waiting read was not looked up once, chosen in cycle %0d, after a broadcast read's entry was freed in cycle %0d",
                           cu + 3, cu));
    if (ce_pulses(cv, a - 1) != 1 || ce_pulses(cv + 3 + k, cv + 3 + k) != 1)
      bench_fail($sformatf("the waiting read was not looked up once, chosen in cycle %0d, after a victim's entry was freed in cycle %0d",
                           cv + 3, cv));
    if (ce_pulses(a, cycle) != 1 || ce_pulses(a + 3 + k, a + 3 + k) != 1)
      bench_fail($sformatf("the waiting read was not looked up once, chosen in cycle %0d, after its set's entry was freed in cycle %0d",
                           a + 3, a));
  endtask

  // ----------------------------------------------------------------------
  // Victim eligibility by held line address (the interface specification,
  // section 5.4)
  // ----------------------------------------------------------------------

  // A read that finds an eligible victim at once, with nothing else in
  // the slice but held lines, has its first output valid in cycle 7.
  task automatic expect_cycle_seven(ref_request r, string what);
    if (r == null)
      return;
    while (cycle <= r.accepted + 9 && first_output(r) < 0)
      step();
    if (first_output(r) != r.accepted + 7)
      bench_fail($sformatf("%s: first output %s, expected in cycle 7 after the transfer", what,
                           first_output(r) < 0 ? "not valid by cycle 9" :
                           $sformatf("valid in cycle %0d", first_output(r) - r.accepted)));
  endtask

  // The first mesh probe from cycle `start` must be the victim
  // invalidation of line `victim`.
  function automatic void expect_victim_probe(longint start, bit [41:0] victim, string what);
    foreach (probe_log[i])
      if (probe_log[i].cycle >= start && probe_log[i].port == PORT_MESH) begin
        if (!probe_log[i].word[75] || probe_log[i].word[41:14] != victim[41:14])
          bench_fail($sformatf("%s: first mesh probe %h, expected the victim invalidation of %h",
                               what, probe_log[i].word, victim));
        return;
      end
    bench_fail($sformatf("%s: no mesh probe", what));
  endfunction

  // Frees the entry of the read that holds a line, by its withheld
  // completion, and waits past the slack of the model's release times.
  task automatic free_line(bit [41:0] addr);
    longint sent;
    int     entry = schedule_completion(PORT_MESH, addr, cycle + 2);
    wait_completion(entry, cycle, sent);
    step(12);
  endtask

  // A read of a new line evicts the only entry that is not held, and the
  // victim's invalidation is left unanswered. The read's own completion
  // follows its grant, so its line is not held.
  task automatic replace_entry(bit [41:0] addr, int agent, string what);
    ref_request r;
    set_latency(PARKED, PARKED, PARKED, PARKED);
    send_caught(PORT_MESH, addr, OP_READ_SHARED, agent, 0, r);
    wait_answer(r, 200, what);
    set_latency(3, 6, 5, 9);
    free_line(addr);
  endtask

  // Cores 0 to 5 hold 24 lines of a set, and the completion of line X in
  // entry k is sent. A read of N by core 6 replaces X, whose victim
  // invalidation stays unanswered, and N's completion follows. Entry k now
  // holds N, which is not held, so a read of M by core 5 evicts N at once.
  task automatic case_victim_line_held(int set);
    bit [27:0]  base = 28'h0b60000;
    int         k = 9;
    bit [41:0]  held_lines[$];
    bit [41:0]  n = line(set, base + 28'h100);
    ref_request m;
    park_completions();
    for (int i = 0; i < ENTRIES; i++) begin
      held_lines.push_back(line(set, base + 28'(i)));
      send(PORT_MESH, held_lines[i], OP_READ_SHARED, i % 6, -1, 2 * i);
    end
    wait_granted("victim line held: 24 lines of the set held", 1000);
    free_line(held_lines[k]);
    replace_entry(n, 6, "victim line held: read of N");
    if (model.entry_tag[set][k] != n[41:14] || !model.held(held_lines[k]) || model.held(n))
      bench_fail("victim line held: set-up did not leave N in entry k, not held, with X held as a victim");

    send_caught(PORT_MESH, line(set, base + 28'h101), OP_READ_SHARED, 5, 0, m);
    expect_cycle_seven(m, "victim line held: read of M, whose victim N is not held while X is");
    wait_answer(m, 200, "victim line held: read of M");
    expect_victim_probe(m.accepted, n, "victim line held: read of M");
    void'(schedule_probe_ack(PORT_MESH, cycle + 2));
    unpark_all();
    wait_quiet("victim line held: lines released", 4000);
  endtask

  // Entries 6 and 13 are the eligible ones and both are marked as recently
  // used, so the first eligible entry is chosen: entry 6, whose previous
  // line is still held as a victim.
  task automatic case_first_eligible(int set);
    bit [27:0]  base = 28'h0b70000;
    bit [41:0]  n = line(set, base + 28'h100);
    ref_request m;
    bit         ready_set = 1'b1;
    fill_directory_set(set, base);
    park_completions();
    hold_directory_set(set);
    wait_granted("first eligible: every line of the set held", 1000);
    free_line(line(set, base + 28'h6));
    replace_entry(n, 3, "first eligible: read of N into entry 6");
    free_line(line(set, base + 28'hd));
    mark_entry_by_eviction(set, 13);
    wait_granted("first eligible: entry 13 marked as used", 200);
    step(12);
    for (int e = 0; e < ENTRIES; e++) begin
      bit [41:0] current = line(set, model.entry_tag[set][e]);
      if ((e == 6 || e == 13) == model.held(current))
        ready_set = 1'b0;
      if ((e == 6 || e == 13) && !model.entry_recent[set][e])
        ready_set = 1'b0;
    end
    if (!ready_set || model.entry_tag[set][6] != n[41:14] || !model.held(line(set, base + 28'h6)))
      bench_fail("first eligible: set-up did not leave entries 6 and 13 alone eligible, both recently used, with entry 6's old line held");

    send_caught(PORT_MESH, line(set, base + 28'h101), OP_READ_SHARED, 4, 0, m);
    expect_cycle_seven(m, "first eligible: read of M");
    wait_answer(m, 200, "first eligible: read of M");
    expect_victim_probe(m.accepted, n, "first eligible: read of M, expected to evict entry 6");
    void'(schedule_probe_ack(PORT_MESH, cycle + 2));
    unpark_all();
    wait_quiet("first eligible: lines released", 4000);
  endtask

  // A read served for an uncorrectable error holds its line without a
  // directory entry, so while it is held a read of the same full set has
  // no eligible victim and waits. The word is then restored by flipping
  // its two bits back: it was never rewritten while it was uncorrectable.
  task automatic case_error_read_holds_set(int set);
    bit [27:0]  base = 28'h0b80000;
    bit [127:0] pair = (128'h1 << 1) | (128'h1 << 2);
    bit [41:0]  x = line(set, base + 28'h100);
    ref_request u;
    ref_request w;
    longint     a;
    int         entry;
    fill_directory_set(set, base);
    flip_data(set, 0, 0, pair);
    step(2);
    park_completions();
    send_caught(PORT_MESH, x, OP_READ_SHARED, 3, 0, u);
    wait_answer(u, 200, "error hold: read served for an uncorrectable error");
    post_flip(set, "u_dir_ram_0_0", pair);
    model.clear_word(set, 0, 0);
    step(2);

    send_caught(PORT_MESH, line(set, base + 28'h101), OP_READ_SHARED, 4, 0, w);
    step(40);
    if (w != null && w.looked_up)
      bench_fail("error hold: a read of the full set was answered while a read served for an uncorrectable error held a line of the set");
    entry = schedule_completion(PORT_MESH, x, cycle + 2);
    wait_completion(entry, cycle, a);
    wait_answer(w, 200, "error hold: read of the full set after the line was freed");
    check_release(w, a, "error hold");
    unpark_all();
    wait_quiet("error hold: lines released", 4000);
  endtask

  task automatic run_waiting();
    settings.ack_any_order = 1'b0;
    set_latency(3, 6, 5, 9);
    start_up();
    if (chosen("victim_line_held"))
      case_victim_line_held(470);
    if (chosen("first_eligible"))
      case_first_eligible(473);
    if (chosen("error_read_holds_set"))
      case_error_read_holds_set(474);
    if (chosen("wait_passing_two"))
      case_wait_passing(200, 38, "read waiting beside exactly two free entries");
    if (chosen("wait_passing_thirty"))
      case_wait_passing(100, 10, "read waiting beside 30 free entries");
    if (chosen("wait_race"))
      case_wait_race(300);
    if (chosen("wait_wakes"))
      case_wait_wakes(320);
    if (chosen("wait_reset"))
      case_wait_reset(310);
    if (chosen("wait_queue_entries"))
      case_wait_queue_entries(400);
    $display("waiting: %0d uncontended latency checks", model.latency_checks);
  endtask

  // ----------------------------------------------------------------------
  // Random runs
  // ----------------------------------------------------------------------

  // Collisions on few lines in few sets, with malformed and stray traffic.
  task automatic run_random();
    choose_pool(4, 28);
    settings.percent_offer       = '{45, 45};
    settings.percent_read_shared = 40;
    settings.percent_read_unique = 30;
    settings.percent_evict_clean = 15;
    settings.percent_malformed   = 2;
    settings.percent_stray       = 5;
    set_latency(1, 20, 1, 30);
    start_up();
    random_traffic(4000);
  endtask

  // Two hot sets with slow remote acknowledgements.
  task automatic run_hotset();
    choose_pool(2, 40);
    settings.hot_percent         = 70;
    settings.percent_offer       = '{30, 30};
    settings.percent_read_shared = 40;
    settings.percent_read_unique = 40;
    settings.percent_evict_clean = 10;
    set_latency(1, 8, 40, 80);
    start_up();
    random_traffic(3000);
    if (model.directory_victims < 20)
      bench_fail($sformatf("hot sets gave only %0d directory victims", model.directory_victims));
  endtask

  // Ready toggling and long stalls on every output.
  task automatic run_backpressure();
    choose_pool(4, 30);
    settings.percent_offer       = '{50, 50};
    settings.percent_ready       = '{60, 55, 65, 60, 50};
    settings.stall_percent       = 8;
    settings.stall_low           = 10;
    settings.stall_high          = 40;
    settings.percent_malformed   = 1;
    set_latency(1, 15, 1, 25);
    start_up();
    random_traffic(4000);
    if (stalls < 20)
      bench_fail($sformatf("only %0d output stalls", stalls));

    // each output in turn refuses for 300 cycles while requests keep coming,
    // so the slice must stop taking work for it
    traffic_on = 1'b1;
    for (int c = 0; c < OUTPUTS; c++) begin
      request_backpressure[0] = 1'b0;
      request_backpressure[1] = 1'b0;
      stall_left[c] = 300;
      step(320);
      if (!request_backpressure[0] && !request_backpressure[1])
        bench_fail($sformatf("output channel %0d refused for 300 cycles, but no request was refused",
                             c));
    end
    traffic_on = 1'b0;
  endtask

  // Resets in mid-traffic and during clearing.
  task automatic run_reset();
    choose_pool(4, 28);
    settings.percent_offer = '{50, 50};
    set_latency(1, 20, 1, 30);
    start_up();
    random_traffic(1200);
    traffic_on = 1'b1;
    reset_slice(3);
    wait_ready();
    step(900);
    reset_slice(2);
    step(120);
    reset_slice(5);
    wait_ready();
    step(1000);
    traffic_on = 1'b0;
    if (first_cycle_checks < 4)
      bench_fail($sformatf("only %0d requests met the first cycle after clearing",
                           first_cycle_checks));
  endtask

  // Correctable, stuck-bit and uncorrectable errors under traffic.
  task automatic run_errors();
    int        broken = 0;
    bit [3:0]  injected_kinds = '0;
    int        stuck_set = -1;
    int        stuck_way;
    int        stuck_word;
    longint    stuck_until;
    choose_pool(16, 10);
    settings.percent_offer = '{40, 40};
    set_latency(1, 15, 1, 25);
    start_up();
    traffic_on = 1'b1;
    repeat (70) begin
      int set;
      int kind;
      step(random.range(30, 70));
      if (stuck_set >= 0 && cycle > stuck_until && model.set_backlog(stuck_set) == 0 &&
          model.set_lookup_time[stuck_set] < cycle - 12) begin
        unstick_data(stuck_set, stuck_way, stuck_word);
        stuck_set = -1;
      end
      set = settings.sets[random.below(settings.sets.size())];
      if (model.set_faulty(set) || model.set_backlog(set) != 0 ||
          model.set_lookup_time[set] >= cycle - 12)
        continue;
      kind = random.below(100);
      if (kind < 50) begin
        flip_data(set, random.below(2), random.below(4), 128'h1 << random.below(126));
        injected_kinds[0] = 1'b1;
      end else if (kind < 70) begin
        flip_check(set, random.below(2), 64'h1 << random.below(64));
        injected_kinds[1] = 1'b1;
      end else if (kind < 85) begin
        int first = random.below(63);
        int second = (first + 1 + random.below(62)) % 63;
        int half = random.below(2);
        if (broken >= 3)
          continue;
        broken++;
        injected_kinds[2] = 1'b1;
        flip_data(set, random.below(2), random.below(4),
                  (128'h1 << (63 * half + first)) | (128'h1 << (63 * half + second)));
      end else if (stuck_set < 0) begin
        stuck_set   = set;
        stuck_way   = random.below(2);
        stuck_word  = random.below(4);
        stuck_until = cycle + random.range(150, 300);
        injected_kinds[3] = 1'b1;
        stick_data(set, stuck_way, stuck_word, 128'h1 << random.below(126),
                   random.chance(50) ? '1 : '0);
      end
    end
    traffic_on = 1'b0;
    wait_quiet("error traffic");
    if (stuck_set >= 0)
      unstick_data(stuck_set, stuck_way, stuck_word);
    if (injected_kinds != 4'hf || seen_ce == 0 || seen_ue == 0)
      bench_fail($sformatf("error run injected kinds %b and saw %0d ce and %0d ue", injected_kinds,
                           seen_ce, seen_ue));
  endtask

  // ----------------------------------------------------------------------
  // Broadcast run: directed cases of broadcast mode and of changes of the
  // setting, then random traffic in broadcast mode
  // ----------------------------------------------------------------------

  // The setting changes only while the filter is idle.
  task automatic set_broadcast(bit on);
    if (failure_count == 0 && !bench_quiet())
      bench_fail("config_broadcast would change while the slice is not idle");
    config_broadcast = on;
    model.broadcast  = on;
    step(4);
  endtask

  // One request alone, as alone() sends it, with the wait taken from the
  // request's response and the acknowledgements. After a failure the model
  // may wait for outputs that never come, so the case then goes on to its
  // data checks (with +max_failures above 1).
  task automatic served(int port, bit [41:0] addr, int op, int agent, string what);
    longint seen = responses_seen[port];
    longint checks = model.latency_checks;
    longint start = cycle;
    send(port, addr, op, agent);
    step();
    while (responses_seen[port] == seen || planned[port].size() > 0 || req_valid[port] ||
           acks[0].size() + acks[1].size() > 0 || ack_valid[0] || ack_valid[1]) begin
      if (cycle - start > 2000) begin
        bench_fail($sformatf("%s: no response in 2000 cycles", what));
        return;
      end
      step();
    end
    step(24);
    take_model_failures();
    if (failure_count > 0)
      return;
    wait_quiet(what);
    step(18);
    if (model.latency_checks == checks)
      bench_fail($sformatf("%s: the request was not checked as uncontended", what));
  endtask

  function automatic void expect_version(int agent, bit [41:0] addr, int version, string what);
    int held = tracker.version_of(agent, addr);
    if (held != version)
      bench_fail($sformatf("%s: agent %0d holds %s, expected version %0d", what, agent,
                           held == NO_DATA ? "no data" : $sformatf("version %0d", held), version));
  endfunction

  function automatic int commands_from(longint start, int agent);
    int count = 0;
    foreach (command_log[i])
      if (command_log[i].cycle >= start && command_log[i].word[19:16] == agent)
        count++;
    return count;
  endfunction

  function automatic int writes_from(longint start, int agent);
    int count = 0;
    foreach (command_log[i])
      if (command_log[i].cycle >= start && command_log[i].word[19:16] == agent &&
          (command_log[i].word[2:0] == CMD_WRITE || command_log[i].word[2:0] == CMD_WRITE_ALLOC))
        count++;
    return count;
  endfunction

  function automatic int probes_of(longint start, bit [41:0] addr, int agent);
    int count = 0;
    foreach (probe_log[i])
      if (probe_log[i].cycle >= start && probe_log[i].word[41:5] == addr[41:5] &&
          probe_log[i].word[44 + agent])
        count++;
    return count;
  endfunction

  // A modified owner downgraded by a broadcast read shared: its data are
  // written into the line's way, so the next reader, which the data bank
  // serves, receives them.
  task automatic case_broadcast_downgrade();
    bit [41:0] x = line(350, 28'h00000a1);
    longint    start;
    set_broadcast(1'b1);
    tracker.track(x);
    served(PORT_MESH, x, OP_READ_UNIQUE, 1, "broadcast downgrade: read unique by the owner");
    tracker.write(1, x);
    start = cycle;
    served(PORT_MESH, x, OP_READ_SHARED, 2, "broadcast downgrade: read shared of the modified line");
    if (writes_from(start, 1) != 1)
      bench_fail($sformatf("broadcast downgrade: %0d writes of the owner's data into the line's way, expected 1",
                           writes_from(start, 1)));
    expect_version(2, x, 1, "broadcast downgrade: reader served by the owner");
    served(PORT_MESH, x, OP_READ_SHARED, 3, "broadcast downgrade: read shared after the downgrade");
    expect_version(3, x, 1, "broadcast downgrade: reader served by the data bank");
  endtask

  // The directory names the holders in either setting, so a sharer from
  // broadcast mode is invalidated by a directed read unique.
  task automatic case_mode_change_sharer();
    bit [41:0] x = line(351, 28'h00000b1);
    longint    start;
    set_broadcast(1'b1);
    tracker.track(x);
    served(PORT_MESH, x, OP_READ_SHARED, 1, "mode change: broadcast read shared");
    set_broadcast(1'b0);
    start = cycle;
    served(PORT_MESH, x, OP_READ_UNIQUE, 2, "mode change: directed read unique of the line");
    if (probes_of(start, x, 1) != 1 || tracker.copy_state(1, x) != COPY_INVALID)
      bench_fail("mode change: the sharer from broadcast mode was not invalidated before the directed read unique's grant");
  endtask

  // A line evicted in broadcast mode has no holder, so a directed read
  // shared is served from its way with no probe.
  task automatic case_mode_change_eviction();
    bit [41:0] y = line(352, 28'h00000c1);
    longint    start;
    set_broadcast(1'b0);
    tracker.track(y);
    served(PORT_MESH, y, OP_READ_UNIQUE, 1, "mode change: directed read unique by the owner");
    tracker.write(1, y);
    set_broadcast(1'b1);
    tracker.start_eviction(1, y);
    served(PORT_MESH, y, OP_EVICT_DIRTY, 1, "mode change: dirty eviction in broadcast mode");
    set_broadcast(1'b0);
    start = cycle;
    served(PORT_MESH, y, OP_READ_SHARED, 2, "mode change: directed read shared of the evicted line");
    if (probes_of(start, y, 1) != 0 || commands_from(start, 1) != 0)
      bench_fail("mode change: the directed read probed, or took data from, an agent that had evicted the line in broadcast mode");
    expect_version(2, y, 1, "mode change: reader of the line evicted in broadcast mode");
  endtask

  // A dirty eviction that reaches the slice after a remote read took the
  // line from the evicting agent's writeback buffer is stale, in broadcast
  // mode as in directed mode, and must not overwrite the newer data.
  task automatic case_stale_broadcast_eviction();
    bit [41:0] x = line(353, 28'h00000d1);
    longint    start;
    set_broadcast(1'b1);
    tracker.track(x);
    served(PORT_MESH, x, OP_READ_UNIQUE, 1, "stale eviction: read unique by the first owner");
    tracker.write(1, x);
    tracker.start_eviction(1, x);
    served(PORT_D2D, x, OP_READ_UNIQUE, 9,
          "stale eviction: remote read unique while the owner's eviction is still in the mesh");
    expect_version(9, x, 1, "stale eviction: remote reader served by the writeback buffer");
    tracker.write(9, x);
    tracker.start_eviction(9, x);
    served(PORT_D2D, x, OP_EVICT_DIRTY, 9, "stale eviction: dirty eviction by the remote owner");
    start = cycle;
    served(PORT_MESH, x, OP_EVICT_DIRTY, 1, "stale eviction: the first owner's eviction arrives");
    if (commands_from(start, 1) != 0)
      bench_fail("stale eviction: the stale dirty eviction sent a data-bank command");
    served(PORT_MESH, x, OP_READ_SHARED, 3, "stale eviction: read shared after both evictions");
    expect_version(3, x, 2, "stale eviction: reader after both evictions");
  endtask

  // A line held by a read in broadcast mode keeps its entry. Entry 0 holds
  // it and is the first entry whose not-recently-used bit is 0, so a read
  // of a new line must evict entry 1, with the victim's probe ahead of the
  // read's own on the mesh port.
  task automatic case_broadcast_held_victim();
    int         set = 354;
    bit [27:0]  base = 28'h0b50000;
    bit [41:0]  held_line = line(set, base);
    bit [41:0]  victim_line = line(set, base + 28'h1);
    ref_request r;
    longint     start;
    bit         seen_victim = 1'b0;
    set_broadcast(1'b1);
    fill_directory_set(set, base);

    // entry 0 held by a broadcast read, then its bit cleared by wrapping
    park_completions();
    send(PORT_MESH, held_line, OP_READ_SHARED, 7);
    wait_granted("broadcast victim: entry 0's line held by a broadcast read", 400);
    settings.completion_extra[PORT_MESH] = 0;
    settings.completion_extra[PORT_D2D]  = 0;
    for (int e = 1; e < ENTRIES - 1; e++)
      mark_entry_by_eviction(set, e);
    wait_granted("broadcast victim: replacement bits wrapped", 400);
    if (model.entry_recent[set][0] || model.entry_recent[set][1] ||
        model.entry_tag[set][0] != base || !model.held(held_line))
      bench_fail("broadcast victim: set-up did not leave entry 0 held with entries 0 and 1 not recently used");
    step(12);

    start = cycle;
    send_caught(PORT_MESH, line(set, base + 28'h100), OP_READ_SHARED, 2, 0, r);
    wait_answer(r, 200, "broadcast victim: read of a new line of the full set");
    foreach (probe_log[i])
      if (probe_log[i].cycle >= start && probe_log[i].port == PORT_MESH && !seen_victim) begin
        seen_victim = 1'b1;
        if (!probe_log[i].word[75] || probe_log[i].word[41:14] != victim_line[41:14])
          bench_fail($sformatf("broadcast victim: first mesh probe %h, expected the victim invalidation of entry 1's line %h",
                               probe_log[i].word, victim_line));
      end
    if (!seen_victim)
      bench_fail("broadcast victim: no mesh probe for the read of a new line");
    unpark_all();
    wait_quiet("broadcast victim: held line released", 3000);
  endtask

  // Reads and evictions in broadcast mode, over few sets so that the
  // directory sets overflow.
  task automatic run_broadcast();
    set_latency(1, 15, 1, 20);
    config_broadcast = 1'b1;
    model.broadcast  = 1'b1;
    start_up();
    if (chosen("broadcast_downgrade"))
      case_broadcast_downgrade();
    if (chosen("mode_change_sharer"))
      case_mode_change_sharer();
    if (chosen("mode_change_eviction"))
      case_mode_change_eviction();
    if (chosen("stale_broadcast_eviction"))
      case_stale_broadcast_eviction();
    if (chosen("broadcast_held_victim"))
      case_broadcast_held_victim();
    if (!chosen("random"))
      return;
    set_broadcast(1'b1);
    choose_pool(4, 32);
    settings.percent_offer       = '{40, 40};
    settings.percent_read_shared = 45;
    settings.percent_read_unique = 35;
    settings.percent_evict_clean = 10;
    random_traffic(2500);
  endtask

  // The figure is counted over 10,000 cycles after clearing and warm-up.
  localparam int WORKLOAD_CYCLES = 10000;

  // Sustained workload: both ports offer a request every cycle. Lines are
  // uniform over all 512 sets and 16 tags; 60% read shared, 25% read
  // unique, 15% evictions by a holder; every responder answers after 12
  // cycles. Each request served is one lookup and one update.
  task automatic run_workload();
    longint first_lookups;
    longint served;
    choose_pool(SETS, 16);
    settings.percent_offer        = '{100, 100};
    settings.percent_read_shared  = 60;
    settings.percent_read_unique  = 25;
    settings.percent_evict_clean  = 10;
    settings.percent_holder_evict = 90;
    set_latency(12, 12, 12, 12);
    start_up();
    traffic_on = 1'b1;
    step(400);
    first_lookups     = model.lookups;
    refused_cycles[0] = 0;
    refused_cycles[1] = 0;
    step(WORKLOAD_CYCLES);
    served = model.lookups - first_lookups;
    traffic_on = 1'b0;
    $display("workload: %0d requests served in %0d cycles by %0d lookup banks", served,
             WORKLOAD_CYCLES, banks);
    $display("workload: requests refused in %0d mesh and %0d d2d cycles", refused_cycles[0],
             refused_cycles[1]);
    $display("FIGURE bank_ops_per_kcycle %0d", served * 2 * 1000 / (WORKLOAD_CYCLES * banks));
  endtask

  // Gate-level runs start every variable at random, so all state is set here.
  function automatic void clear_bench_state();
    failure_count           = 0;
    cycle                   = 0;
    drive_rst_n             = 1'b0;
    want_reset              = 1'b1;
    reset_edges             = 0;
    judged                  = 1'b0;
    release_edge            = -1;
    ready_seen              = 1'b0;
    seen_ce                 = 0;
    seen_ue                 = 0;
    seen_stray              = 0;
    traffic_on              = 1'b0;
    last_progress           = 0;
    first_cycle_checks      = 0;
    stalls                  = 0;
    stray_after_grant_agent = -1;
    duplicate_probe_ack     = 1'b0;
    entry_completion_extra.delete();
    ce_edges.delete();
    probe_log.delete();
    command_log.delete();
    command_first           = 1'b1;
    command_left            = 0;
    for (int p = 0; p < 2; p++) begin
      last_request[p]         = null;
      for (int e = 0; e < 64; e++)
        ack_edge[p][e]        = -1;
      req_valid[p]            = 1'b0;
      ack_valid[p]            = 1'b0;
      last_accept_edge[p]     = -1;
      request_backpressure[p] = 1'b0;
      refused_cycles[p]       = 0;
      responses_seen[p]       = 0;
    end
    for (int c = 0; c < OUTPUTS; c++) begin
      out_ready[c]  = 1'b0;
      stall_left[c] = 0;
      last_valid[c] = 1'b0;
      last_taken[c] = 1'b0;
      item_start[c] = 0;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Test selection
  // ----------------------------------------------------------------------

  initial begin : scenario
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_failures=%d", max_failures))
      max_failures = 1;
    if (!$value$plusargs("lookup_banks=%d", banks))
      banks = 1;
    if (!$value$plusargs("case=%s", only_case))
      only_case = "";
    max_cycles = 150000;
    clear_bench_state();
    random     = new(seed);
    settings   = new;
    model      = new("slice");
    tracker    = new;
    txns       = new;
    acks[0]    = new;
    acks[1]    = new;
    slice_bits = random.next()[4:0];
    settings.slice_bits = slice_bits;
    source     = new(settings, random);
    config_broadcast = 1'b0;

    case (test_name)
      "directed":     run_directed();
      "protocol":     run_protocol();
      "random":       run_random();
      "hotset":       run_hotset();
      "backpressure": run_backpressure();
      "reset":        run_reset();
      "errors":       run_errors();
      "broadcast":    run_broadcast();
      "workload":     run_workload();
      "waiting":      run_waiting();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
