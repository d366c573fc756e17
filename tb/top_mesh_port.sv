// ----------------------------------------------------------------------
// top_mesh_port.sv    Cores and data bank of one slice
// ----------------------------------------------------------------------

module top_mesh_port
  import top_bench_pkg::*;
  import top_scoreboard_pkg::*;
  import top_traffic_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic        clk,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [95:0] req_data,

  input  logic        probe_valid,
  output logic        probe_ready,
  input  logic [95:0] probe_data,

  output logic        rsp_in_valid,
  input  logic        rsp_in_ready,
  output logic [63:0] rsp_in_data,

  input  logic        rsp_out_valid,
  output logic        rsp_out_ready,
  input  logic [63:0] rsp_out_data,

  input  logic        bank_valid,
  output logic        bank_ready,
  input  logic [31:0] bank_data
);

  // ======================================================================
  // State
  // ======================================================================

  typedef struct {
    bit [63:0] data;
    longint    due;
    bit        stray;
    bit        held;
  } ack_t;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  top_request pending;
  bit         free;
  int        pending_delay;
  ack_t      acks[$];
  int        held_acks;
  longint    requests_sent;
  longint    beats_seen;
  longint    cycles_empty;      // no request offered
  longint    cycles_refused;    // request offered, ready low

  logic        last_probe_valid,   last_rsp_valid,   last_bank_valid;
  logic [95:0] last_probe_data;
  logic [63:0] last_rsp_data;
  logic [31:0] last_bank_data;
  logic        last_probe_taken,   last_rsp_taken,   last_bank_taken;
  longint      probe_first_valid,  rsp_first_valid,  bank_first_valid;

  initial begin
    req_valid     = 1'b0;
    req_data      = '0;
    rsp_in_valid  = 1'b0;
    rsp_in_data   = '0;
    probe_ready   = 1'b0;
    rsp_out_ready = 1'b0;
    bank_ready    = 1'b0;
  end

  // ======================================================================
  // Acknowledgements
  // ======================================================================

  function automatic void queue_ack(bit [1:0] kind, bit [5:0] entry, bit [3:0] agent,
                                    bit [41:0] addr, int delay, bit stray);
    ack_t a;
    a.data  = pack_ack(kind, entry, agent, addr);
    a.due   = cycle + delay;
    a.stray = stray;
    a.held  = hold_answers[SLICE] && !stray;
    if (a.held) begin
      a.due = NEVER;
      held_acks++;
    end
    insert_ack(a);
  endfunction

  // Held answers wait at the back, so the queue is kept in order of due cycles while any
  // is held.
  function automatic void insert_ack(ack_t a);
    if (acks_by_due || held_acks > 0) begin
      for (int i = acks.size() - 1; i >= 0; i--)
        if (acks[i].due <= a.due) begin
          acks.insert(i + 1, a);
          return;
        end
      acks.push_front(a);
      return;
    end
    acks.push_back(a);
  endfunction

  // ======================================================================
  // Held answers
  // ======================================================================

  // A victim's probe carries no slice bits, so lines are compared from A[5] up.
  function automatic bit answer_matches(ack_t a, bit [1:0] kind, bit [41:0] addr);
    return a.held && a.data[1:0] == kind && a.data[53:17] == addr[41:5];
  endfunction

  function automatic int count_held(bit [1:0] kind, bit [41:0] addr);
    int count = 0;
    foreach (acks[i])
      count += answer_matches(acks[i], kind, addr);
    return count;
  endfunction

  // The held answers of one kind for a line become due now; returns how many.
  function automatic int release_answers(bit [1:0] kind, bit [41:0] addr);
    ack_t released[$];
    for (int i = acks.size() - 1; i >= 0; i--)
      if (answer_matches(acks[i], kind, addr)) begin
        released.push_front(acks[i]);
        acks.delete(i);
      end
    foreach (released[i]) begin
      released[i].held = 1'b0;
      released[i].due  = cycle;
      insert_ack(released[i]);
      held_acks--;
    end
    return released.size();
  endfunction

  function automatic void release_all_answers();
    ack_t queued[$] = acks;
    acks.delete();
    foreach (queued[i]) begin
      if (queued[i].held) begin
        queued[i].held = 1'b0;
        queued[i].due  = cycle;
      end
      insert_ack(queued[i]);
    end
    held_acks = 0;
  endfunction

  // A stray acknowledgement: an entry that no request holds when the bench sends it.
  function automatic void send_stray(bit [5:0] entry, int delay);
    queue_ack(ACK_COMPLETION, entry, 4'd3, line_address(28'h5, 9'd0, SLICE), delay, 1'b1);
  endfunction

  function automatic bit has_pending();
    if (pending == null)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic int responder_delay();
    return ack_delay + below(ack_jitter + 1);
  endfunction

  function automatic void flush();
    pending = null;
    acks.delete();
    held_acks = 0;
    req_valid    = 1'b0;
    rsp_in_valid = 1'b0;
  endfunction

  function automatic void log_output(int channel, bit [95:0] data, longint first_valid);
    taken_output_t o;
    if (!log_outputs[SLICE])
      return;
    o.channel     = channel;
    o.data        = data;
    o.first_valid = first_valid;
    o.taken       = cycle;
    output_log[SLICE].push_back(o);
  endfunction

  function automatic void output_rules(string name, logic valid, logic [95:0] data,
                                       logic last_valid, logic [95:0] last_data,
                                       logic last_taken);
    if (core_quiet)
      return;
    if ($isunknown(valid))
      fail($sformatf("slice %0d %s valid is unknown", SLICE, name));
    else if (valid && $isunknown(data))
      fail($sformatf("slice %0d %s data is unknown while valid", SLICE, name));
    if (last_valid === 1'b1 && !last_taken && (valid !== 1'b1 || data !== last_data))
      fail($sformatf("slice %0d %s changed before its transfer", SLICE, name));
  endfunction

  // ======================================================================
  // Bulk evictions, around the scoreboard
  // ======================================================================

  bit        bulk_offered;      // a bulk request is on the port until its transfer
  bit [95:0] bulk_request;
  int        bulk_open;         // bulk requests taken and not yet answered

  function automatic bit bulk_active();
    return bulk_evicts || bulk_offered || bulk_open > 0;
  endfunction

  function automatic void bulk_step();
    request_t  r;
    response_t rsp;

    if (!bulk_offered && bulk_evicts && bulk_sets.size() > 0) begin
      r.addr  = line_address(28'h0c0_0000 | 28'(below(28'h10_0000)),
                             9'(bulk_sets[below(bulk_sets.size())]), SLICE);
      r.op    = OP_EVICT_CLEAN;
      r.agent = 4'(below(8));
      r.txn   = 8'(below(256));
      bulk_request = pack_request(r);
      bulk_offered = 1'b1;
    end
    req_valid     = bulk_offered;
    req_data      = bulk_offered ? bulk_request : '0;
    rsp_in_valid  = 1'b0;
    rsp_in_data   = '0;
    probe_ready   = 1'b1;
    rsp_out_ready = 1'b1;
    bank_ready    = 1'b1;

    if (bulk_offered && req_ready === 1'b1) begin
      bulk_offered = 1'b0;
      bulk_open++;
    end
    if (probe_valid === 1'b1)
      fail($sformatf("slice %0d: probe %h for a bulk eviction of a line that no agent holds",
                     SLICE, probe_data));
    if (bank_valid === 1'b1)
      fail($sformatf("slice %0d: data-bank command %h for a bulk clean eviction", SLICE,
                     bank_data));
    if (rsp_out_valid === 1'b1) begin
      rsp = unpack_response(rsp_out_data);
      if (bulk_open == 0 || rsp.kind != RSP_EVICT_DONE || rsp.error)
        fail($sformatf("slice %0d: response %h to a bulk clean eviction (%0d open)", SLICE,
                       rsp_out_data, bulk_open));
      bulk_open--;
      bulk_answered[SLICE]++;
    end
    last_probe_valid = 1'b0;
    last_rsp_valid   = 1'b0;
    last_bank_valid  = 1'b0;
  endfunction

  // ======================================================================
  // Every cycle, between clock edges
  // ======================================================================

  function automatic void cycle_step();
    request_t r;
    bit       take_req, take_ack, take_probe, take_rsp, take_bank;
    probe_t   p;
    response_t rsp;
    directed_t d;

    if (bulk_active() && !core_quiet && pending == null && acks.size() == 0) begin
      bulk_step();
      return;
    end

    // Request source. The handle test stands alone: Verilator 5.046 gets a null test
    // joined with && wrong in this block.
    free = (pending == null);
    if (free && !core_quiet) begin
      if (mesh_directed[SLICE].size() > 0) begin
        if (mesh_directed[SLICE][0].not_before <= cycle) begin
          d = mesh_directed[SLICE].pop_front();
          pending = board.issue(SLICE, 1'b0, d.req);
          pending_delay = d.model_delay;
        end
      end else if (below(100) < mesh_load[SLICE]) begin
        if (pick_request(SLICE, 1'b0, r)) begin
          pending = board.issue(SLICE, 1'b0, r);
          pending_delay = 0;
        end
      end
    end
    req_valid = (pending != null);
    req_data  = '0;
    if (pending != null)
      req_data = pack_request(pending.req);

    // Acknowledgements in
    rsp_in_valid = (acks.size() > 0) && (acks[0].due <= cycle);
    rsp_in_data  = rsp_in_valid ? acks[0].data : '0;

    // Output readies
    probe_ready   = chance(ready_percent);
    rsp_out_ready = chance(ready_percent);
    bank_ready    = chance(ready_percent);
    if (cycle < hold_until[SLICE]) begin
      probe_ready   &= !hold_outputs[SLICE][0];
      rsp_out_ready &= !hold_outputs[SLICE][1];
      bank_ready    &= !hold_outputs[SLICE][2];
    end

    // Transfers at the coming edge
    take_req   = req_valid && (req_ready === 1'b1);
    if (!core_quiet) begin
      cycles_empty   += !req_valid;
      cycles_refused += req_valid && !take_req;
    end
    take_ack   = rsp_in_valid && (rsp_in_ready === 1'b1);
    take_probe = (probe_valid === 1'b1) && probe_ready;
    take_rsp   = (rsp_out_valid === 1'b1) && rsp_out_ready;
    take_bank  = (bank_valid === 1'b1) && bank_ready;

    output_rules("probe", probe_valid, probe_data, last_probe_valid, last_probe_data,
                 last_probe_taken);
    output_rules("response", rsp_out_valid, {32'h0, rsp_out_data}, last_rsp_valid,
                 {32'h0, last_rsp_data}, last_rsp_taken);
    output_rules("bank command", bank_valid, {64'h0, bank_data}, last_bank_valid,
                 {64'h0, last_bank_data}, last_bank_taken);

    if (probe_valid === 1'b1 && (last_probe_valid !== 1'b1 || last_probe_taken))
      probe_first_valid = cycle;
    if (rsp_out_valid === 1'b1 && (last_rsp_valid !== 1'b1 || last_rsp_taken))
      rsp_first_valid = cycle;
    if (bank_valid === 1'b1 && (last_bank_valid !== 1'b1 || last_bank_taken))
      bank_first_valid = cycle;

    if (!core_quiet) begin
      if (take_req) begin
        if (pending_delay > 0)
          board.arrive_later(pending, cycle + pending_delay);
        else
          board.arrive(pending);
        pending = null;
        requests_sent++;
      end

      if (take_ack) begin
        board.mesh_ack(SLICE, acks[0].data, acks[0].stray);
        void'(acks.pop_front());
      end

      if (take_probe) begin
        log_output(OUTPUT_PROBE, probe_data, probe_first_valid);
        board.mesh_probe(SLICE, probe_data, probe_first_valid);
        p = unpack_probe(probe_data);
        for (int agent = 0; agent < 8; agent++)
          if (p.targets[agent])
            queue_ack(ACK_PROBE, p.entry, 4'(agent), p.addr, responder_delay(), 1'b0);
      end

      if (take_rsp) begin
        log_output(OUTPUT_RESPONSE, {32'h0, rsp_out_data}, rsp_first_valid);
        board.mesh_response(SLICE, rsp_out_data, rsp_first_valid);
        rsp = unpack_response(rsp_out_data);
        if (rsp.kind == RSP_GRANT_SHARED || rsp.kind == RSP_GRANT_UNIQUE)
          queue_ack(ACK_COMPLETION, rsp.entry, rsp.agent, rsp.addr, responder_delay(), 1'b0);
      end

      if (take_bank) begin
        log_output(OUTPUT_BANK, {64'h0, bank_data}, bank_first_valid);
        board.bank_beat(SLICE, bank_data, bank_first_valid);
        beats_seen++;
      end
    end

    last_probe_valid = probe_valid;
    last_probe_data  = probe_data;
    last_probe_taken = take_probe;
    last_rsp_valid   = rsp_out_valid;
    last_rsp_data    = rsp_out_data;
    last_rsp_taken   = take_rsp;
    last_bank_valid  = bank_valid;
    last_bank_data   = bank_data;
    last_bank_taken  = take_bank;
  endfunction

endmodule
