// ----------------------------------------------------------------------
// top_link_partner.sv    Remote dies at the far end of the link
// ----------------------------------------------------------------------

module top_link_partner
  import top_bench_pkg::*;
  import top_scoreboard_pkg::*;
  import top_traffic_pkg::*;
(
  input logic clk,
  input logic test_mode
);

  // ======================================================================
  // State
  // ======================================================================

  typedef struct {
    bit [127:0] slot;
    longint     due;
    int         stray;             // 0 expected, 1 dropped by the agent, 2 by a slice
  } message_t;

  typedef struct {
    bit [1:0] bits;
    longint   due;
  } credit_t;

  message_t  responses[$];      // acknowledgements to send, response class
  credit_t   credit_returns[$]; // transmit credits to give back to the filter
  credit_t   held_credits[$];   // probe credits kept back until probe_hold_until
  longint    probe_hold_until;
  bit        link_up;
  int        granted[2];        // transmit credits given since the link came up
  int        received[2];       // flits received against them
  int        top_credits[2];    // receive credits the filter returned, not yet used
  int        initial_credits = 4;
  int        grant_delay;       // cycles from link-up to the first transmit credit
  int        probe_order[$];    // slice of every probe slot, in the order sent
  longint    first_grant_cycle; // first transmit credit since the link came up
  longint    link_up_cycle;
  longint    flits_received;
  longint    flits_sent;
  longint    requests_sent;
  longint    remote_victim_probes; // probes of directory victims whose requester is a die
  longint    top_strays_sent;
  int        requests_held;     // cycles to hold back remote requests after link-up
  longint    down_since;
  longint    quiet_from;        // first edge of a core reset that may see no receive credit

  // The last probe and grant seen, kept across a link reset to play a partner that
  // forgets to drop them.
  bit        stale_valid;
  bit [7:0]  stale_probe;
  bit [1:0]  stale_probe_die;
  bit [41:0] stale_probe_addr;
  int        stale_grant_slice;
  bit [5:0]  stale_grant_entry;
  bit [1:0]  stale_grant_die;
  bit [41:0] stale_grant_addr;
  bit        stale_grant_valid;
  bit        send_stale;

  // test_mode is judged as it was on the last rising edge, when the PHY took the flits
  // that are read after the falling edge. The bench changes test_mode at a falling edge,
  // so the port itself already shows the next cycle's value.
  logic      test_mode_at_edge = 1'b0;

  always @(posedge clk)
    test_mode_at_edge <= test_mode;

  // ======================================================================
  // Link access through the PHY model's package
  // ======================================================================

  function automatic bit link_take_flit(output bit [255:0] flit);
    if (d2d_link_pkg::tx_flits.size() == 0)
      return 1'b0;
    flit = d2d_link_pkg::tx_flits.pop_front();
    if ($isunknown(flit))
      fail("flit sent with unknown bits");
    return 1'b1;
  endfunction

  function automatic void link_send_flit(bit [255:0] flit);
    d2d_link_pkg::rx_flits.push_back(flit);
  endfunction

  function automatic void link_grant(bit [1:0] bits);
    d2d_link_pkg::tx_credits.push_back(bits);
  endfunction

  int seen_rx_credits[2];

  function automatic int link_returned(int cls);
    int count = int'(d2d_link_pkg::rx_credit_count[cls]) - seen_rx_credits[cls];
    seen_rx_credits[cls] = d2d_link_pkg::rx_credit_count[cls];
    return count;
  endfunction

  function automatic void link_flush();
    d2d_link_pkg::rx_flits.delete();
    d2d_link_pkg::tx_credits.delete();
  endfunction

  // ======================================================================
  // Commands from the bench
  // ======================================================================

  // The link goes down with the core reset: credits and transactions are dropped.
  function automatic void drop_link();
    link_up = 1'b0;
    responses.delete();
    credit_returns.delete();
    held_credits.delete();
    granted[0]     = 0;
    granted[1]     = 0;
    received[0]    = 0;
    received[1]    = 0;
    top_credits[0] = 0;
    top_credits[1] = 0;
    down_since     = cycle;
    first_grant_cycle = 64'h7fff_ffff_ffff_ffff;
    link_flush();
  endfunction

  function automatic void core_reset_fell(longint quiet_edge);
    quiet_from = quiet_edge;
  endfunction

  function automatic void send_top_stray(bit [7:0] probe, int delay);
    message_t m;
    m.slot  = pack_probe_ack(0, line_address(28'h77, 9'd1, 0), 2'd1, probe);
    m.due   = cycle + delay;
    m.stray = 1;
    responses.push_back(m);
  endfunction

  function automatic int pending_messages();
    return responses.size();
  endfunction

  // ======================================================================
  // Received flits
  // ======================================================================

  function automatic void take_flit(bit [255:0] flit);
    slot_t   slots[2];
    int      cls = -1;
    credit_t c;
    message_t m;

    flits_received++;
    if (test_mode_at_edge === 1'b1)
      fail("flit sent while test_mode is high");
    if (!link_up) begin
      if (cycle - down_since > 4)
        fail("flit sent before the partner granted a credit after the link reset");
      return;
    end

    slots[0] = unpack_sent_slot(flit[127:0]);
    slots[1] = unpack_sent_slot(flit[255:128]);
    for (int i = 0; i < 2; i++)
      if (slots[i].valid) begin
        if (cls < 0)
          cls = slots[i].cls;
        else if (slots[i].cls != cls)
          fail($sformatf("flit mixes classes %0d and %0d", cls, slots[i].cls));
      end
    if (cls < 0) begin
      fail("flit sent with no valid slot");
      return;
    end
    if (cls != CLASS_PROBE && cls != CLASS_RESPONSE) begin
      fail($sformatf("flit of class %0d sent", cls));
      return;
    end

    // Credits of the class
    received[cls - 1]++;
    if (received[cls - 1] > granted[cls - 1])
      fail($sformatf("flit of class %0d sent without a credit (%0d sent, %0d granted)", cls,
                     received[cls - 1], granted[cls - 1]));
    c.bits = (cls == CLASS_PROBE) ? 2'b01 : 2'b10;
    c.due  = cycle + credit_delay;
    if (cls == CLASS_PROBE && cycle < probe_hold_until)
      held_credits.push_back(c);
    else
      credit_returns.push_back(c);

    for (int i = 0; i < 2; i++) begin
      if (!slots[i].valid)
        continue;
      board.d2d_slot(slots[i], cycle);
      if (slots[i].cls == CLASS_PROBE) begin
        probe_order.push_back(slots[i].slice);
        if (slots[i].victim && slots[i].agent >= 8)
          remote_victim_probes++;
        for (int die = 0; die < 4; die++)
          if (slots[i].mask[die]) begin
            m.slot  = pack_probe_ack(slots[i].slice, slots[i].addr, 2'(die), slots[i].probe);
            m.due   = cycle + ack_delay + below(ack_jitter + 1);
            m.stray = 0;
            responses.push_back(m);
            stale_valid      = 1'b1;
            stale_probe      = slots[i].probe;
            stale_probe_die  = 2'(die);
            stale_probe_addr = slots[i].addr;
          end
      end else if (slots[i].kind == RSP_GRANT_SHARED || slots[i].kind == RSP_GRANT_UNIQUE) begin
        m.slot  = pack_completion_ack(slots[i].slice, slots[i].addr, slots[i].die,
                                      slots[i].entry);
        m.due   = cycle + ack_delay + below(ack_jitter + 1);
        m.stray = 0;
        responses.push_back(m);
        stale_grant_valid = 1'b1;
        stale_grant_slice = slots[i].slice;
        stale_grant_entry = slots[i].entry;
        stale_grant_die   = slots[i].die;
        stale_grant_addr  = slots[i].addr;
      end
    end
  endfunction

  // ======================================================================
  // Sent messages: acknowledgements first, then remote requests
  // ======================================================================

  function automatic void account_response(bit [127:0] slot, int stray);
    if (stray == 1) begin
      board.registers.top_stray++;
      board.registers.error[8] = 1'b1;
      top_strays_sent++;
    end else if (slot[48:47] == ACK_PROBE) begin
      board.d2d_probe_ack(slot[58:51], slot[50:49]);
    end else begin
      board.d2d_completion_ack(slot[4:3], slot[46:5], slot[56:51], slot[50:49], stray == 2);
    end
  endfunction

  function automatic bit send_responses();
    bit [255:0] flit = '0;
    int filled = 0;
    if (top_credits[1] == 0 || responses.size() == 0 || responses[0].due > cycle)
      return 1'b0;
    while (filled < 2 && responses.size() > 0 && responses[0].due <= cycle) begin
      flit[128 * filled +: 128] = responses[0].slot;
      account_response(responses[0].slot, responses[0].stray);
      void'(responses.pop_front());
      filled++;
    end
    top_credits[1]--;
    link_send_flit(flit);
    flits_sent++;
    return 1'b1;
  endfunction

  function automatic bit next_request(output request_t r, output int model_delay);
    model_delay = 0;
    if (remote_directed.size() > 0) begin
      if (remote_directed[0].not_before > cycle)
        return 1'b0;
      r           = remote_directed[0].req;
      model_delay = remote_directed[0].model_delay;
      void'(remote_directed.pop_front());
      return 1'b1;
    end
    if (below(100) < remote_load) begin
      int slice = below(4);
      return pick_request(slice, 1'b1, r);
    end
    return 1'b0;
  endfunction

  function automatic void send_requests();
    bit [255:0] flit = '0;
    int filled = 0;
    request_t r;
    top_request t;
    int model_delay;
    if (top_credits[0] == 0 || requests_held > 0)
      return;
    while (filled < 2 && next_request(r, model_delay)) begin
      flit[128 * filled +: 128] = pack_remote_request(int'(r.addr[1:0]), r.addr, r.op,
                                                      2'(r.agent - 8), r.txn);
      t = board.issue(int'(r.addr[1:0]), 1'b1, r);
      if (model_delay > 0)
        board.arrive_later(t, cycle + model_delay);
      else
        board.arrive(t);
      requests_sent++;
      filled++;
      if (below(2) == 0)
        break;
    end
    if (filled == 0)
      return;
    top_credits[0]--;
    link_send_flit(flit);
    flits_sent++;
  endfunction

  function automatic void send_stale_acks();
    message_t m;
    if (stale_valid) begin
      m.slot  = pack_probe_ack(int'(stale_probe_addr[1:0]), stale_probe_addr, stale_probe_die,
                               stale_probe);
      m.due   = cycle;
      m.stray = 1;
      responses.push_back(m);
    end
    if (stale_grant_valid) begin
      m.slot  = pack_completion_ack(stale_grant_slice, stale_grant_addr, stale_grant_die,
                                    stale_grant_entry);
      m.due   = cycle;
      m.stray = 2;
      responses.push_back(m);
    end
  endfunction

  // ======================================================================
  // Every cycle, between clock edges
  // ======================================================================

  initial begin
    first_grant_cycle = 64'h7fff_ffff_ffff_ffff;
    link_up           = 1'b0;
    down_since        = 0;
    requests_held     = 0;
  end

  function automatic void cycle_step();
    bit [255:0] flit;
    int returned[2];
    credit_t c;

    while (link_take_flit(flit))
      take_flit(flit);

    returned[0] = link_returned(0);
    returned[1] = link_returned(1);
    if (returned[0] + returned[1] > 0) begin
      if (core_quiet && !link_up && cycle >= quiet_from)
        fail("receive credit returned while the core is in reset");
      if (!link_down && !core_quiet) begin
        top_credits[0] += returned[0];
        top_credits[1] += returned[1];
        if (!link_up) begin
          link_up       = 1'b1;
          link_up_cycle = cycle;
          if (send_stale) begin
            send_stale_acks();
            send_stale    = 1'b0;
            requests_held = 2;
          end
          for (int i = 0; i < initial_credits; i++) begin
            c.bits = 2'b11;
            c.due  = cycle + grant_delay + i;
            credit_returns.push_back(c);
          end
        end
      end
    end

    if (cycle >= probe_hold_until)
      while (held_credits.size() > 0) begin
        c     = held_credits.pop_front();
        c.due = cycle;
        credit_returns.push_back(c);
      end

    if (link_up && test_mode_at_edge !== 1'b1) begin
      if (credit_returns.size() > 0 && credit_returns[0].due <= cycle) begin
        c = credit_returns.pop_front();
        // Two returns of one class due together go out in successive cycles.
        if (credit_returns.size() > 0 && credit_returns[0].due <= cycle &&
            (credit_returns[0].bits & c.bits) == '0) begin
          c.bits |= credit_returns[0].bits;
          void'(credit_returns.pop_front());
        end
        if (granted[0] + granted[1] == 0)
          first_grant_cycle = cycle;
        if (c.bits[0])
          granted[0]++;
        if (c.bits[1])
          granted[1]++;
        link_grant(c.bits);
      end
      // Remote requests wait until the stale acknowledgements have gone.
      if (requests_held > 0 && responses.size() == 0)
        requests_held--;
      if (!send_responses())
        send_requests();
    end
  endfunction

endmodule
