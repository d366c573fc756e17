// ----------------------------------------------------------------------
// top_traffic_pkg.sv    Request sources, responder settings, directed queues
// ----------------------------------------------------------------------

package top_traffic_pkg;

  import top_bench_pkg::*;
  import top_scoreboard_pkg::*;

  // ======================================================================
  // Settings of the current run
  // ======================================================================

  int mesh_load[4];          // percent of cycles that offer a random mesh request
  int remote_load;           // percent of cycles that offer a random remote request
  int ready_percent = 100;   // readies of the probe, response and bank outputs
  int ack_delay     = 2;     // cycles from a probe or grant to its first acknowledgement
  int ack_jitter    = 0;     // extra random cycles on top of ack_delay
  int credit_delay  = 3;     // partner's delay in returning a transmit credit
  bit acks_by_due;           // cores answer in the order of their due cycles, not of the
                             // probes and grants, so that a late answer holds back no other

  // Outputs of a slice refused until hold_until (bit 0 probes, bit 1 responses, bit 2
  // bank commands)
  longint   hold_until[4];
  bit [2:0] hold_outputs[4];

  // Cores of a slice keep every answer back until the bench releases it by line
  bit hold_answers[4];

  // Address mix: sets from a list, tags from a small range, or random tags when the
  // range is 0.
  int        mix_sets[$];
  int        mix_tags = 8;
  bit [27:0] mix_tag_base = 28'h0ab_c000;
  int        mix_read_shared = 50;
  int        mix_read_unique = 30;
  int        mix_evict_clean = 10;

  // Requests that must go before any random one. A request is sent no earlier than its
  // cycle, and the scoreboard takes it as arrived at the slice model_delay cycles later.
  typedef struct {
    request_t req;
    longint   not_before;
    int       model_delay;
  } directed_t;

  directed_t mesh_directed[4][$];
  directed_t remote_directed[$];

  // Mesh port outputs in the order taken, kept for the slices named in log_outputs
  localparam int OUTPUT_PROBE    = 0;
  localparam int OUTPUT_RESPONSE = 1;
  localparam int OUTPUT_BANK     = 2;

  typedef struct {
    int        channel;
    bit [95:0] data;
    longint    first_valid;
    longint    taken;
  } taken_output_t;

  bit            log_outputs[4];
  taken_output_t output_log[4][$];

  // Bulk evictions
  // While bulk_evicts is set, every mesh port offers a clean eviction in every cycle, of
  // a random tag in one of bulk_sets, which no agent holds. These go around the
  // scoreboard: each must be answered evict done with no probe and no data-bank command
  // (interface specification, section 5.3), and the ports count the answers. They serve
  // runs that need many lookups and no model, such as counter saturation.
  bit     bulk_evicts;
  int     bulk_sets[$];
  longint bulk_answered[4];

  // Reset state, written by the bench top
  bit core_quiet;            // from the core reset's start until its release
  bit link_down;             // the partner's view of the link

  // ======================================================================
  // Transaction numbers
  // ======================================================================

  int unsigned next_txn[12];

  // The scoreboard finds responses by agent and transaction number, so a number is
  // reused only once the request that had it is finished.
  function automatic bit [7:0] take_txn(int agent);
    bit [7:0] txn;
    for (int tries = 0; tries < 256; tries++) begin
      txn = 8'(next_txn[agent]);
      next_txn[agent]++;
      if (!board.txn_busy(agent, txn))
        return txn;
    end
    fail($sformatf("bench: agent %0d has no free transaction number", agent));
    return txn;
  endfunction

  // ======================================================================
  // Random requests
  // ======================================================================

  function automatic bit [2:0] pick_op();
    int roll = below(100);
    if (roll < mix_read_shared)
      return OP_READ_SHARED;
    if (roll < mix_read_shared + mix_read_unique)
      return OP_READ_UNIQUE;
    if (roll < mix_read_shared + mix_read_unique + mix_evict_clean)
      return OP_EVICT_CLEAN;
    return OP_EVICT_DIRTY;
  endfunction

  // A random request for a slice, or 0 when the chosen set is kept for the other side.
  function automatic bit pick_request(int slice, bit from_d2d, output request_t r);
    bit [8:0] set;
    if (mix_sets.size() == 0)
      return 1'b0;
    set = 9'(mix_sets[below(mix_sets.size())]);
    if (!board.can_issue(slice, set, from_d2d))
      return 1'b0;
    if (mix_tags == 0)
      r.addr = line_address(28'(rand32()), set, slice);
    else
      r.addr = line_address(mix_tag_base + 28'(below(mix_tags)), set, slice);
    r.op    = pick_op();
    r.agent = from_d2d ? 4'(8 + below(4)) : 4'(below(8));
    r.txn   = take_txn(r.agent);
    return 1'b1;
  endfunction

  // Both return the transaction number, which finds the request in the scoreboard.
  function automatic bit [7:0] mesh_request(int slice, bit [41:0] addr, bit [2:0] op, int agent,
                                            longint not_before = 0, int model_delay = 0);
    directed_t d;
    d.req.addr      = addr;
    d.req.op        = op;
    d.req.agent     = 4'(agent);
    d.req.txn       = take_txn(agent);
    d.not_before    = not_before;
    d.model_delay   = model_delay;
    mesh_directed[slice].push_back(d);
    return d.req.txn;
  endfunction

  function automatic bit [7:0] remote_request(bit [41:0] addr, bit [2:0] op, int die,
                                              longint not_before = 0, int model_delay = 0);
    directed_t d;
    d.req.addr      = addr;
    d.req.op        = op;
    d.req.agent     = 4'(8 + die);
    d.req.txn       = take_txn(8 + die);
    d.not_before    = not_before;
    d.model_delay   = model_delay;
    remote_directed.push_back(d);
    return d.req.txn;
  endfunction

  function automatic void use_sets(int first, int count, int step);
    mix_sets.delete();
    for (int i = 0; i < count; i++)
      mix_sets.push_back((first + i * step) % 512);
  endfunction

endpackage
