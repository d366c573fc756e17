// ----------------------------------------------------------------------
// top_scoreboard_pkg.sv    Slice reference models behind the agent's mapping
// ----------------------------------------------------------------------

package top_scoreboard_pkg;

  import top_bench_pkg::*;

  typedef pf_slice_ref_pkg::pf_slice_ref  slice_ref_t;
  typedef pf_slice_ref_pkg::ref_request   ref_request_t;
  typedef pf_slice_ref_pkg::ref_hold      ref_hold_t;
  typedef pf_slice_ref_pkg::ref_output    ref_output_t;

  localparam int PORT_MESH = pf_slice_ref_pkg::PORT_MESH;
  localparam int PORT_D2D  = pf_slice_ref_pkg::PORT_D2D;

  // Lookup banks per slice, as the specification fixes LOOKUP_BANKS. With two, set
  // bit 0 (A[5]) picks the bank.
  localparam int BANKS_PER_SLICE = 1;

  function automatic int bank_of(bit [41:0] addr);
    return (BANKS_PER_SLICE == 2) ? int'(addr[5]) : 0;
  endfunction

  // ======================================================================
  // One request as the bench sent it
  // ======================================================================

  class top_request;
    int           slice;
    bit           from_d2d;
    request_t     req;
    longint       issued;
    ref_request_t model;

    function string describe();
      return $sformatf("slice %0d %s request addr %h op %0d agent %0d txn %0d", slice,
                       from_d2d ? "remote" : "mesh", req.addr, req.op, req.agent, req.txn);
    endfunction

    // Its transaction number may be used again once every output is through.
    function bit finished();
      if (model == null)
        return 1'b0;
      return model.looked_up && model.outputs_due == 0;
    endfunction
  endclass

  // ======================================================================
  // Register model
  // ======================================================================

  class top_register_model;
    bit [1:0] control;
    bit [8:0] error;
    bit [3:0] correctable_maybe;
    int       correctable_min[4];
    int       correctable_max[4];
    int       uncorrectable[4];
    int       slice_stray;
    int       top_stray;

    function void reset();
      control = '0;
      error   = '0;
      correctable_maybe = '0;
      foreach (uncorrectable[i]) begin
        correctable_min[i] = 0;
        correctable_max[i] = 0;
        uncorrectable[i]   = 0;
      end
      slice_stray = 0;
      top_stray   = 0;
    endfunction

    static function bit [15:0] saturate(int count);
      return (count > 16'hffff) ? 16'hffff : 16'(count);
    endfunction

    function bit irq();
      return control[1] && (error != '0);
    endfunction

    function bit [31:0] stray();
      return {saturate(top_stray), saturate(slice_stray)};
    endfunction

    // A read of SLICE_ERRORS_N must fall within the counts the model allows.
    function bit slice_errors_match(int slice, bit [31:0] value);
      return value[31:16] == saturate(uncorrectable[slice]) &&
             value[15:0] >= saturate(correctable_min[slice]) &&
             value[15:0] <= saturate(correctable_max[slice]);
    endfunction

    function bit error_matches(bit [31:0] value);
      return value[31:9] == '0 && value[8:4] == error[8:4] &&
             (value[3:0] & ~correctable_maybe) == (error[3:0] & ~correctable_maybe);
    endfunction
  endclass

  // ======================================================================
  // Scoreboard
  // ======================================================================

  class top_scoreboard;
    slice_ref_t        model[4];
    top_register_model registers;
    top_request        live[$];
    int                at_port[4][2][int];

    // Requests whose slice arrival the bench places later than their transfer
    top_request        later[$];
    longint            later_due[$];

    // Outstanding probe table, as far as the probe flits show it
    ref_hold_t         probe_hold[int];
    int                probe_slice[int];

    // Counts of the models already moved into the register model
    longint            seen_ce_min[4];
    longint            seen_ce_max[4];
    longint            seen_ue[4];
    longint            seen_stray[4];

    int                slice_strays_due;
    longint            served;
    longint            served_mesh;
    longint            served_d2d;
    longint            served_bank[4][2];
    longint            last_progress;

    // Acknowledgements from the dies reach the model when the partner sends them, some
    // cycles before the agent hands them to the slice, so the window in which a
    // release may or may not have been seen by a lookup is widened by that delay.
    localparam int RELEASE_SLACK = 24;

    function new();
      foreach (model[i]) begin
        model[i] = new($sformatf("slice %0d", i));
        model[i].release_slack = RELEASE_SLACK;
      end
      registers = new();
      registers.reset();
    endfunction

    // --------------------------------------------------------------------
    // Core reset: every request in flight is dropped
    // --------------------------------------------------------------------

    function void core_reset();
      foreach (model[i]) begin
        model[i].reset();
        model[i].broadcast = 1'b0;
        seen_ce_min[i] = model[i].ce_min;
        seen_ce_max[i] = model[i].ce_max;
        seen_ue[i]     = model[i].ue_count;
        seen_stray[i]  = model[i].stray_count;
        at_port[i][0].delete();
        at_port[i][1].delete();
      end
      live.delete();
      later.delete();
      later_due.delete();
      probe_hold.delete();
      probe_slice.delete();
      slice_strays_due = 0;
      registers.reset();
    endfunction

    function void set_broadcast(bit value);
      foreach (model[i])
        model[i].broadcast = value;
    endfunction

    // --------------------------------------------------------------------
    // Requests
    // --------------------------------------------------------------------

    // Mesh and remote requests to one set are kept apart until the older side has been
    // looked up, because the agent's delay to the slice is not part of the specification.
    function bit can_issue(int slice, bit [8:0] set, bit from_d2d);
      int other = from_d2d ? PORT_MESH : PORT_D2D;
      if (at_port[slice][other].exists(set) && at_port[slice][other][set] > 0)
        return 1'b0;
      for (int i = 0; i < model[slice].set_queue[set].size(); i++)
        if (model[slice].set_queue[set][i].port == other)
          return 1'b0;
      foreach (later[i])
        if (later[i].slice == slice && later[i].from_d2d != from_d2d &&
            set_of(later[i].req.addr) == set)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit txn_busy(int agent, bit [7:0] txn);
      foreach (live[i])
        if (live[i].req.agent == agent && live[i].req.txn == txn && !live[i].finished())
          return 1'b1;
      return 1'b0;
    endfunction

    function top_request find(int agent, bit [7:0] txn);
      for (int i = live.size() - 1; i >= 0; i--)
        if (live[i].req.agent == agent && live[i].req.txn == txn)
          return live[i];
      return null;
    endfunction

    function top_request issue(int slice, bit from_d2d, request_t req);
      top_request t = new();
      bit [8:0] set = set_of(req.addr);
      t.slice    = slice;
      t.from_d2d = from_d2d;
      t.req      = req;
      t.issued   = cycle;
      if (!at_port[slice][from_d2d].exists(set))
        at_port[slice][from_d2d][set] = 0;
      at_port[slice][from_d2d][set]++;
      live.push_back(t);
      if (verbose)
        $display("[%0d] issue %s", cycle, t.describe());
      return t;
    endfunction

    function void arrive(top_request t);
      bit [8:0] set = set_of(t.req.addr);
      at_port[t.slice][t.from_d2d][set]--;
      t.model = model[t.slice].accept_request(t.from_d2d ? PORT_D2D : PORT_MESH,
                                              pack_request(t.req), cycle);
      // The top's port stages lie between the bench and the slice, so the slice's
      // own latency is measured by the slice's bench.
      t.model.uncontended = 1'b0;
      last_progress = cycle;
      if (verbose)
        $display("[%0d] arrive %s", cycle, t.describe());
    endfunction

    function void arrive_later(top_request t, longint due);
      later.push_back(t);
      later_due.push_back(due);
    endfunction

    // Called once a cycle after every agent of the bench has acted, so that a deferred
    // arrival due in the cycle of a mesh transfer comes second.
    function void tick();
      for (int i = 0; i < later.size(); i++)
        if (later_due[i] <= cycle) begin
          top_request t = later[i];
          later.delete(i);
          later_due.delete(i);
          arrive(t);
          i--;
        end

      foreach (model[s]) begin
        while (model[s].failures.size() > 0)
          fail(model[s].failures.pop_front());
        if (model[s].ce_min != seen_ce_min[s] || model[s].ce_max != seen_ce_max[s]) begin
          registers.correctable_min[s] += int'(model[s].ce_min - seen_ce_min[s]);
          registers.correctable_max[s] += int'(model[s].ce_max - seen_ce_max[s]);
          if (model[s].ce_min != seen_ce_min[s])
            registers.error[s] = 1'b1;
          else if (!registers.error[s])
            registers.correctable_maybe[s] = 1'b1;
          seen_ce_min[s] = model[s].ce_min;
          seen_ce_max[s] = model[s].ce_max;
        end
        if (model[s].ue_count != seen_ue[s]) begin
          registers.uncorrectable[s] += int'(model[s].ue_count - seen_ue[s]);
          registers.error[4 + s] = 1'b1;
          seen_ue[s] = model[s].ue_count;
        end
        if (model[s].stray_count != seen_stray[s]) begin
          registers.slice_stray += int'(model[s].stray_count - seen_stray[s]);
          seen_stray[s] = model[s].stray_count;
        end
      end

      while (live.size() > 64 && live[0].finished())
        void'(live.pop_front());
    endfunction

    // --------------------------------------------------------------------
    // Remote request table entries seen on the ports
    // --------------------------------------------------------------------

    // A remote request's commands and mesh probes carry its table entry as txn.
    int table_highest = -1;

    function void table_index_seen(bit [7:0] index);
      if (int'(index) > table_highest)
        table_highest = int'(index);
    endfunction

    // --------------------------------------------------------------------
    // Data-bank commands
    // --------------------------------------------------------------------

    // The command of a remote request's lookup carries the agent's table index as its
    // txn. The next command of a set is known once the set's requests are looked up in
    // order, so the bench puts the request's own txn back before the model compares it.
    function void bank_beat(int slice, bit [31:0] beat, longint first_valid);
      slice_ref_t   m = model[slice];
      ref_output_t  next;
      ref_request_t requester;
      bit [8:0]     set = beat[11:3];
      bit           first_beat = beat[2:0] <= 3 || beat[2:0] == 6;

      last_progress = cycle;
      if (verbose)
        $display("[%0d] slice %0d bank beat %h", cycle, slice, beat);
      if (!m.command_pending() && first_beat) begin
        next = next_command(m, set, first_valid);
        if (next != null)
          requester = next.request;
        else if (choice_open(m, set))
          requester = m.undecided[set].request;
        if (requester != null)
          if (requester.port == PORT_D2D) begin
            table_index_seen(beat[27:20]);
            beat[27:20] = 8'(requester.txn);
          end
      end
      m.take_command(beat, first_valid, cycle);
    endfunction

    // A victim choice still open before its first command: that command settles it.
    static function bit choice_open(slice_ref_t m, bit [8:0] set);
      if (m.undecided[set] == null)
        return 1'b0;
      return !m.undecided[set].own_command_sent;
    endfunction

    static function ref_output_t first_command(slice_ref_t m, bit [8:0] set);
      foreach (m.commands[i])
        if (m.commands[i].set == set)
          return m.commands[i];
      return null;
    endfunction

    // The advance stops at an open victim choice, whose command may be the one seen.
    // Looking up the next request of the set would force the choice before that command
    // has settled it.
    function ref_output_t next_command(slice_ref_t m, bit [8:0] set, longint first_valid);
      ref_output_t next = first_command(m, set);
      while (m.set_queue[set].size() > 0) begin
        if (next != null)
          break;
        if (choice_open(m, set))
          break;
        m.advance_to(set, m.set_queue[set][0], first_valid, cycle);
        next = first_command(m, set);
      end
      return next;
    endfunction

    // --------------------------------------------------------------------
    // Mesh side
    // --------------------------------------------------------------------

    // A mesh probe names the requester as the slice knows it, so a remote requester's
    // txn is the agent's table index, which the bench replaces as for commands.
    function void mesh_probe(int slice, bit [95:0] data, longint first_valid);
      ref_output_t expected;
      last_progress = cycle;
      if (verbose)
        $display("[%0d] slice %0d mesh probe %h", cycle, slice, data);
      expected = expected_probe(model[slice], PORT_MESH, data[41:0], first_valid);
      if (expected != null)
        if (expected.request.port == PORT_D2D) begin
          table_index_seen(data[74:67]);
          data[74:67] = 8'(expected.request.txn);
        end
      model[slice].take_probe(PORT_MESH, data, first_valid, cycle);
    endfunction

    // The probe that the model expects next for a line, its set looked up as far as
    // needed, as the model itself does when it takes the probe.
    function ref_output_t expected_probe(slice_ref_t m, int port, bit [41:0] addr,
                                         longint first_valid);
      bit [8:0] set = set_of(addr);
      int       index;
      index = m.find_probe(port, addr);
      if (index < 0 && m.settle_by_probe(set, addr))
        index = m.find_probe(port, addr);
      while (index < 0 && m.set_queue[set].size() > 0) begin
        m.advance_to(set, m.set_queue[set][0], first_valid, cycle);
        if (m.undecided[set] != null)
          void'(m.settle_by_probe(set, addr));
        index = m.find_probe(port, addr);
      end
      if (index < 0)
        return null;
      return m.probes[port][index];
    endfunction

    function void mesh_response(int slice, bit [63:0] data, longint first_valid);
      last_progress = cycle;
      if (verbose)
        $display("[%0d] slice %0d mesh response %h", cycle, slice, data);
      model[slice].take_response(PORT_MESH, data, first_valid, cycle);
      served++;
      served_mesh++;
      served_bank[slice][bank_of(data[61:20])]++;
    endfunction

    function void mesh_ack(int slice, bit [63:0] data, bit stray);
      bit seen_stray;
      last_progress = cycle;
      if (verbose)
        $display("[%0d] slice %0d mesh acknowledgement %h", cycle, slice, data);
      seen_stray = model[slice].take_ack(PORT_MESH, data, cycle);
      if (seen_stray != stray)
        fail($sformatf("bench: slice %0d acknowledgement %h %s", slice, data,
                       stray ? "meant as stray was taken" : "was stray in the model"));
    endfunction

    // --------------------------------------------------------------------
    // Link
    // --------------------------------------------------------------------

    // An entry number that no conflict buffer entry of the model uses.
    static function int unused_entry(slice_ref_t m);
      for (int entry = 63; entry >= 0; entry--)
        if (m.hold_of_entry(entry) == null)
          return entry;
      return 0;
    endfunction

    // The probe flit carries the agent's table index, not the conflict buffer entry.
    // The model learns the entry from a mesh probe or the grant. Until then the bench
    // lends it a free number and takes it back.
    // The flit names a remote requester by its own txn, which the agent's table holds.
    function void d2d_probe(slot_t s, longint first_valid);
      slice_ref_t  m = model[s.slice];
      ref_output_t expected;
      ref_hold_t   hold = null;
      bit          known = 1'b0;
      int          entry = 0;
      bit [95:0]   word;

      last_progress = cycle;
      expected = expected_probe(m, PORT_D2D, s.addr, first_valid);
      if (expected != null) begin
        hold  = expected.hold;
        known = hold.entry >= 0;
        entry = known ? hold.entry : unused_entry(m);
      end

      word = pf_slice_ref_pkg::probe_word(s.addr, s.kind, {s.mask, 8'h0}, entry, s.bcast,
                                          s.agent, s.txn, s.victim);
      if (verbose)
        $display("[%0d] slice %0d probe flit, table entry %0d, %h", cycle, s.slice, s.probe,
                 word);
      m.take_probe(PORT_D2D, word, first_valid, cycle);
      if (hold == null)
        return;
      if (!known)
        hold.entry = -1;

      if (probe_hold.exists(s.probe))
        fail($sformatf("probe table entry %0d sent again while its acknowledgements are due",
                       s.probe));
      probe_hold[s.probe]  = hold;
      probe_slice[s.probe] = s.slice;
    endfunction

    function void d2d_response(slot_t s, longint first_valid);
      bit [63:0] word;
      last_progress = cycle;
      word = pf_slice_ref_pkg::response_word(s.kind, s.entry, 8 + s.die, s.txn, s.addr,
                                             s.error);
      if (verbose)
        $display("[%0d] slice %0d response flit %h", cycle, s.slice, word);
      model[s.slice].take_response(PORT_D2D, word, first_valid, cycle);
      served++;
      served_d2d++;
      served_bank[s.slice][bank_of(s.addr)]++;
    endfunction

    function void d2d_slot(slot_t s, longint first_valid);
      checks++;
      check(s.reserved_clear, $sformatf("sent slot of class %0d: reserved bits set", s.cls));
      if (s.cls == CLASS_PROBE)
        d2d_probe(s, first_valid);
      else if (s.cls == CLASS_RESPONSE && s.kind <= RSP_EVICT_DONE)
        d2d_response(s, first_valid);
      else
        fail($sformatf("sent slot of class %0d kind %0d", s.cls, s.kind));
    endfunction

    function bit probe_outstanding(int probe);
      return probe_hold.exists(probe);
    endfunction

    // A probe acknowledgement from a die, as the agent passes it to the slice.
    function void d2d_probe_ack(bit [7:0] probe, bit [1:0] die);
      ref_hold_t  hold;
      slice_ref_t m;
      int         agent = 8 + die;

      last_progress = cycle;
      if (!probe_hold.exists(probe)) begin
        fail($sformatf("bench: acknowledgement for probe table entry %0d, which holds no probe",
                       probe));
        return;
      end
      hold = probe_hold[probe];
      m    = model[probe_slice[probe]];
      if (verbose)
        $display("[%0d] slice %0d probe acknowledgement from die %0d for %h", cycle,
                 probe_slice[probe], die, hold.addr);
      if (!hold.acks_due[agent]) begin
        fail($sformatf("bench: probe acknowledgement from die %0d not due for %h", die,
                       hold.addr));
        return;
      end
      hold.acks_due[agent]   = 1'b0;
      hold.acks_taken[agent] = 1'b1;
      if (hold.acks_due[11:8] == '0) begin
        probe_hold.delete(probe);
        probe_slice.delete(probe);
      end
      if (hold.acks_due == '0 && !hold.completion_due)
        m.release_hold(hold, cycle);
    endfunction

    function void d2d_completion_ack(int slice, bit [41:0] addr, bit [5:0] entry, bit [1:0] die,
                                     bit stray);
      bit [63:0] word = pf_slice_ref_pkg::ack_word(ACK_COMPLETION, entry, 8 + die, addr);
      mesh_ack_port(slice, PORT_D2D, word, stray);
    endfunction

    function void mesh_ack_port(int slice, int port, bit [63:0] word, bit stray);
      bit seen_stray;
      last_progress = cycle;
      if (verbose)
        $display("[%0d] slice %0d remote acknowledgement %h", cycle, slice, word);
      seen_stray = model[slice].take_ack(port, word, cycle);
      if (seen_stray != stray)
        fail($sformatf("bench: slice %0d acknowledgement %h %s", slice, word,
                       stray ? "meant as stray was taken" : "was stray in the model"));
    endfunction

    // --------------------------------------------------------------------
    // Status
    // --------------------------------------------------------------------

    function bit idle();
      foreach (model[s])
        if (!model[s].quiescent())
          return 1'b0;
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < 2; p++) begin
          int set;
          if (at_port[s][p].first(set))
            do
              if (at_port[s][p][set] != 0)
                return 1'b0;
            while (at_port[s][p].next(set));
        end
      return later.size() == 0;
    endfunction

    function int outstanding();
      int count = later.size();
      foreach (live[i])
        if (!live[i].finished())
          count++;
      return count;
    endfunction

    function void report_outstanding();
      int shown = 0;
      foreach (model[s])
        if (!model[s].quiescent())
          $display("  slice %0d model:%s", s, model[s].open_items());
      foreach (live[i])
        if (!live[i].finished() && shown < 6) begin
          shown++;
          $display("  open: %s issued at %0d, %s", live[i].describe(), live[i].issued,
                   live[i].model == null ? "not at the slice" :
                   $sformatf("accepted at %0d, looked up %0d, outputs due %0d",
                             live[i].model.accepted, live[i].model.looked_up,
                             live[i].model.outputs_due));
        end
    endfunction
  endclass

  top_scoreboard board = new();

endpackage
