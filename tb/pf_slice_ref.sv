// ----------------------------------------------------------------------
// pf_slice_ref.sv    Reference model of one probe filter slice
// ----------------------------------------------------------------------

package pf_slice_ref_pkg;

  // ----------------------------------------------------------------------
  // Message codes
  // ----------------------------------------------------------------------

  localparam int OP_READ_SHARED  = 0;
  localparam int OP_READ_UNIQUE  = 1;
  localparam int OP_EVICT_CLEAN  = 2;
  localparam int OP_EVICT_DIRTY  = 3;

  localparam int PROBE_INVALIDATE = 0;
  localparam int PROBE_DOWNGRADE  = 1;

  localparam int ACK_PROBE      = 0;
  localparam int ACK_COMPLETION = 1;

  localparam int RSP_GRANT_SHARED = 0;
  localparam int RSP_GRANT_UNIQUE = 1;
  localparam int RSP_EVICT_DONE   = 2;

  localparam int CMD_READ         = 0;
  localparam int CMD_WRITE        = 1;
  localparam int CMD_FILL         = 2;
  localparam int CMD_WRITE_ALLOC  = 3;
  localparam int CMD_TAG          = 4;
  localparam int CMD_VICTIM_TAG   = 5;
  localparam int CMD_MEMORY_WRITE = 6;

  localparam int STATE_INVALID = 0;
  localparam int STATE_SHARED  = 1;
  localparam int STATE_UNIQUE  = 2;

  localparam int PORT_MESH = 0;
  localparam int PORT_D2D  = 1;

  localparam int SETS    = 512;
  localparam int WAYS    = 14;
  localparam int ENTRIES = 24;

  localparam bit [11:0] MESH_AGENTS = 12'h0ff;
  localparam bit [11:0] D2D_AGENTS  = 12'hf00;

  // ----------------------------------------------------------------------
  // Message words
  // ----------------------------------------------------------------------

  function automatic bit [95:0] request_word(bit [41:0] addr, int op, int agent, int txn);
    bit [95:0] word;
    word        = '0;
    word[41:0]  = addr;
    word[44:42] = op[2:0];
    word[48:45] = agent[3:0];
    word[56:49] = txn[7:0];
    return word;
  endfunction

  function automatic bit [95:0] probe_word(bit [41:0] addr, int kind, bit [11:0] targets, int entry,
                                           bit bcast, int agent, int txn, bit victim);
    bit [95:0] word;
    word        = '0;
    word[41:0]  = addr;
    word[43:42] = kind[1:0];
    word[55:44] = targets;
    word[61:56] = entry[5:0];
    word[62]    = bcast;
    word[66:63] = agent[3:0];
    word[74:67] = txn[7:0];
    word[75]    = victim;
    return word;
  endfunction

  function automatic bit [63:0] ack_word(int kind, int entry, int agent, bit [41:0] addr);
    bit [63:0] word;
    word        = '0;
    word[1:0]   = kind[1:0];
    word[7:2]   = entry[5:0];
    word[11:8]  = agent[3:0];
    word[53:12] = addr;
    return word;
  endfunction

  function automatic bit [63:0] response_word(int kind, int entry, int agent, int txn,
                                              bit [41:0] addr, bit error);
    bit [63:0] word;
    word        = '0;
    word[1:0]   = kind[1:0];
    word[7:2]   = entry[5:0];
    word[11:8]  = agent[3:0];
    word[19:12] = txn[7:0];
    word[61:20] = addr;
    word[62]    = error;
    return word;
  endfunction

  function automatic bit [31:0] command_word(int op, int set, int way, int agent, int txn,
                                             bit victim);
    bit [31:0] word;
    word        = '0;
    word[2:0]   = op[2:0];
    word[11:3]  = set[8:0];
    word[15:12] = way[3:0];
    word[19:16] = agent[3:0];
    word[27:20] = txn[7:0];
    word[28]    = victim;
    return word;
  endfunction

  function automatic bit [31:0] tag_word(int op, bit [27:0] tag);
    bit [31:0] word;
    word      = '0;
    word[2:0] = op[2:0];
    word[30:3] = tag;
    return word;
  endfunction

  // ----------------------------------------------------------------------
  // Directory check code
  // ----------------------------------------------------------------------

  // Data bit i sits at the (i+1)-th position from 3 upwards that is not a
  // power of two, so the Hamming bits are the XOR of the set positions.
  function automatic bit [7:0] secded_code(bit [62:0] data);
    bit [7:0] code;
    int       position;
    code     = '0;
    position = 2;
    for (int i = 0; i < 63; i++) begin
      position++;
      while ((position & (position - 1)) == 0)
        position++;
      if (data[i])
        code[6:0] ^= position[6:0];
    end
    code[7] = (^data) ^ (^code[6:0]);
    return code;
  endfunction

  function automatic bit [11:0] agent_bit(int agent);
    return 12'h1 << agent;
  endfunction

  // ----------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------

  class ref_request;
    int         id;
    int         port;
    bit [41:0]  addr;
    int         op;
    int         agent;
    int         txn;
    longint     accepted;
    bit         malformed;
    bit         looked_up;
    int         outputs_due;
    longint     first_valid = -1;
    longint     response_valid = -1;
    bit         uncontended;
  endclass

  // One conflict buffer entry: a read or a directory victim.
  class ref_hold;
    bit [41:0]  addr;
    bit         victim;
    int         entry = -1;
    bit [11:0]  acks_due;
    bit [11:0]  acks_taken;
    bit         completion_due;
    bit         grant_sent;
    bit         error_read;
    ref_request request;
  endclass

  typedef class ref_victim_choice;

  class ref_output;
    int               channel;
    ref_request       request;
    ref_hold          hold;
    ref_victim_choice choice;
    int               set;
    bit               is_victim;
    bit [95:0]        word;
    bit [95:0]        compare;
    bit [31:0]        beats[$];
  endclass

  // A full directory set whose victim depends on when an acknowledgement
  // reached the slice; the victim's probe or data command settles it.
  class ref_victim_choice;
    ref_request request;
    int         candidates[$];
    bit [27:0]  new_tag;
    bit [1:0]   new_state;
    bit [11:0]  new_presence;
    int         hit_way;
    bit         own_command_sent;
    ref_output  memory_write;
  endclass

  class ref_stuck;
    int         set;
    int         way;
    int         word;
    bit         check;
    bit [127:0] mask;
    bit [127:0] value;
  endclass

  localparam int CHANNEL_BANK      = 0;
  localparam int CHANNEL_PROBE     = 1;
  localparam int CHANNEL_RESPONSE  = 3;

  // error status of a directory word, worst group first
  localparam int WORD_CLEAN         = 0;
  localparam int WORD_MAYBE         = 1;
  localparam int WORD_CORRECTABLE   = 2;
  localparam int WORD_UNCORRECTABLE = 3;

  // correction write-back of one lookup
  localparam int WRITTEN_NONE  = 0;
  localparam int WRITTEN_MAYBE = 1;
  localparam int WRITTEN_ONE   = 2;

  // ----------------------------------------------------------------------
  // Slice model
  // ----------------------------------------------------------------------

  class pf_slice_ref;

    string      name;
    bit         broadcast;

    // Cycles that an acknowledgement may take inside the slice before its
    // entry is free; releases nearer a lookup than this are ambiguous.
    int         release_slack = 8;

    // cache ways
    bit [27:0]  way_tag    [SETS][WAYS];
    bit         way_valid  [SETS][WAYS];
    bit         way_dirty  [SETS][WAYS];
    bit [13:0]  way_recent [SETS];

    // directory entries
    bit [27:0]  entry_tag       [SETS][ENTRIES];
    bit [1:0]   entry_state     [SETS][ENTRIES];
    bit [11:0]  entry_presence  [SETS][ENTRIES];
    bit         entry_tag_known [SETS][ENTRIES];
    bit [23:0]  entry_recent    [SETS];

    // stored-word errors: bits flipped per group, and groups that may hold one
    int         data_errors  [SETS][2][4][2];
    int         check_errors [SETS][2][8];
    bit         data_maybe   [SETS][2][4][2];
    bit         check_maybe  [SETS][2][8];
    ref_stuck   stuck[$];

    // requests and conflict buffer
    ref_request set_queue [SETS][$];
    ref_request malformed_queue[$];
    ref_hold    holds[$];
    int         held_count  [bit [36:0]];
    longint     released_at [bit [36:0]];

    // lines held by reads served for an uncorrectable error, per set
    int         error_holds       [SETS];
    longint     error_released_at [SETS];
    ref_victim_choice undecided [SETS];

    // expected outputs
    ref_output  commands[$];
    ref_output  probes    [2][$];
    ref_output  responses [2][$];
    ref_output  command_open;
    int         command_beat;
    longint     command_valid;

    // counts
    int         next_id;
    int         unprocessed;
    int         expected;
    int         undecided_count;
    longint     lookups;
    longint     ce_min;
    longint     ce_max;
    longint     ue_count;
    longint     stray_count;
    longint     latency_checks;
    longint     forced_choices;
    longint     victim_beats;
    longint     victim_way_writes;
    longint     victim_memory_writes;
    longint     victim_flag_after_write;
    longint     downgrade_writes;
    longint     downgrade_allocations;
    longint     stale_evictions;
    longint     missed_dirty_evictions;
    longint     releases;
    int         victim_written_way = -1;
    longint     directory_victims;
    longint     held_skips;
    longint     open_choices;
    int         most_holds;
    longint     set_lookup_time [SETS];
    longint     last_accept = -1000;
    longint     last_lookup = -1000;
    ref_request recent_requests[$];

    string      failures[$];

    function new(string name = "slice");
      this.name = name;
      reset();
    endfunction

    // ------------------------------------------------------------------
    // Reset and clearing
    // ------------------------------------------------------------------

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          way_tag[s][w]   = '0;
          way_valid[s][w] = 1'b0;
          way_dirty[s][w] = 1'b0;
        end
        way_recent[s] = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          entry_tag[s][e]       = '0;
          entry_state[s][e]     = STATE_INVALID;
          entry_presence[s][e]  = '0;
          entry_tag_known[s][e] = 1'b1;
        end
        entry_recent[s] = '0;
        for (int d = 0; d < 2; d++) begin
          for (int k = 0; k < 4; k++)
            for (int h = 0; h < 2; h++) begin
              data_errors[s][d][k][h] = 0;
              data_maybe[s][d][k][h]  = 1'b0;
            end
          for (int g = 0; g < 8; g++) begin
            check_errors[s][d][g] = 0;
            check_maybe[s][d][g]  = 1'b0;
          end
        end
        set_queue[s].delete();
        undecided[s]         = null;
        set_lookup_time[s]   = -1000;
        error_holds[s]       = 0;
        error_released_at[s] = -1000;
      end
      malformed_queue.delete();
      holds.delete();
      held_count.delete();
      released_at.delete();
      commands.delete();
      for (int p = 0; p < 2; p++) begin
        probes[p].delete();
        responses[p].delete();
      end
      recent_requests.delete();
      command_open    = null;
      command_beat    = 0;
      unprocessed     = 0;
      expected        = 0;
      undecided_count = 0;
      last_accept     = -1000;
      last_lookup     = -1000;
    endfunction

    // ------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------

    function void fail(string text);
      failures.push_back({name, ": ", text});
    endfunction

    function string describe(ref_request r);
      string ops[8] = '{"read shared", "read unique", "evict clean", "evict dirty",
                        "op 4", "op 5", "op 6", "op 7"};
      return $sformatf("%s %s of %h by agent %0d txn %0d (accepted at cycle %0d)",
                       r.port == PORT_MESH ? "mesh" : "d2d", ops[r.op], r.addr, r.agent,
                       r.txn, r.accepted);
    endfunction

    function bit [36:0] line_key(bit [41:0] addr);
      return addr[41:5];
    endfunction

    function bit held(bit [41:0] addr);
      return held_count.exists(line_key(addr));
    endfunction

    function bit [13:0] mark_way(bit [13:0] bits, int index);
      bits[index] = 1'b1;
      if (&bits) begin
        bits        = '0;
        bits[index] = 1'b1;
      end
      return bits;
    endfunction

    function bit [23:0] mark_entry(bit [23:0] bits, int index);
      bits[index] = 1'b1;
      if (&bits) begin
        bits        = '0;
        bits[index] = 1'b1;
      end
      return bits;
    endfunction

    function bit idle();
      return unprocessed == 0 && expected == 0 && undecided_count == 0 && waiting_holds() == 0;
    endfunction

    function bit answered();
      return unprocessed == 0 && expected == 0 && undecided_count == 0;
    endfunction

    function bit quiescent();
      return idle() && holds.size() == 0;
    endfunction

    function int waiting_holds();
      int count = 0;
      foreach (holds[i])
        if (holds[i].acks_due != 0)
          count++;
      return count;
    endfunction

    // A read that misses in a full set with no eligible entry waits for a
    // release, however quiet the slice is.
    function bit set_blocked(int set);
      for (int e = 0; e < ENTRIES; e++)
        if (entry_state[set][e] == STATE_INVALID)
          return 1'b0;
      if (error_holds[set] > 0)
        return 1'b1;
      for (int e = 0; e < ENTRIES; e++)
        if (!held({entry_tag[set][e], set[8:0], 5'h0}))
          return 1'b0;
      return 1'b1;
    endfunction

    function ref_hold hold_of_entry(int entry);
      foreach (holds[i])
        if (holds[i].entry == entry)
          return holds[i];
      return null;
    endfunction

    // ------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------

    function ref_request accept_request(int port, bit [95:0] word, longint now);
      ref_request r = new;
      int         set;
      r.id       = next_id++;
      r.port     = port;
      r.addr     = word[41:0];
      r.op       = word[44:42];
      r.agent    = word[48:45];
      r.txn      = word[56:49];
      r.accepted = now;
      if (port == PORT_MESH)
        r.malformed = r.op > 3 || r.agent > 7;
      else
        r.malformed = r.op > 3 || r.agent < 8 || r.agent > 11;

      // An uncontended request has the slice to itself from 16 cycles
      // before its transfer until its outputs are due.
      foreach (recent_requests[i])
        if (recent_requests[i].accepted >= now - 6)
          recent_requests[i].uncontended = 1'b0;
      r.uncontended = !r.malformed && idle() && now - last_accept > 16 &&
                      now - last_lookup >= 6 && !held(r.addr) && !set_blocked(r.addr[13:5]);
      while (recent_requests.size() > 0 && recent_requests[0].accepted < now - 6)
        void'(recent_requests.pop_front());
      recent_requests.push_back(r);
      last_accept = now;

      unprocessed++;
      if (r.malformed) begin
        malformed_queue.push_back(r);
      end else begin
        set = r.addr[13:5];
        set_queue[set].push_back(r);
      end
      return r;
    endfunction

    // ------------------------------------------------------------------
    // Expected outputs
    // ------------------------------------------------------------------

    function void expect_output(ref_output o);
      expected++;
      o.request.outputs_due++;
      if (o.channel == CHANNEL_BANK)
        commands.push_back(o);
      else if (o.channel == CHANNEL_PROBE)
        probes[PORT_MESH].push_back(o);
      else if (o.channel == CHANNEL_PROBE + 1)
        probes[PORT_D2D].push_back(o);
      else
        responses[o.channel - CHANNEL_RESPONSE].push_back(o);
    endfunction

    function void expect_probes(ref_request r, ref_hold h, bit [41:0] addr, int kind,
                                bit [11:0] targets, bit bcast, bit victim);
      for (int port = 0; port < 2; port++) begin
        bit [11:0] side = port == PORT_MESH ? MESH_AGENTS : D2D_AGENTS;
        if ((targets & side) != 0) begin
          ref_output o = new;
          o.channel   = CHANNEL_PROBE + port;
          o.request   = r;
          o.hold      = h;
          o.set       = addr[13:5];
          o.is_victim = victim;
          o.word      = probe_word(addr, kind, targets & side, 0, bcast, r.agent, r.txn, victim);
          o.compare   = ~96'h0;
          o.compare[61:56] = '0;
          // The slice stores no slice bits of a victim's line.
          if (victim)
            o.compare[4:0] = '0;
          expect_output(o);
        end
      end
    endfunction

    function void expect_response(ref_request r, ref_hold h, int kind, bit error);
      ref_output o = new;
      o.channel = CHANNEL_RESPONSE + r.port;
      o.request = r;
      o.hold    = h;
      o.set     = r.addr[13:5];
      o.word    = {32'h0, response_word(kind, 0, r.agent, r.txn, r.addr, error)};
      o.compare = {32'h0, ~64'h0};
      o.compare[7:2] = '0;
      expect_output(o);
    endfunction

    function void finish_output(ref_output o, longint t_valid);
      ref_request r = o.request;
      expected--;
      r.outputs_due--;
      if (o.channel < CHANNEL_RESPONSE && (r.first_valid < 0 || t_valid < r.first_valid))
        r.first_valid = t_valid;
      if (o.channel >= CHANNEL_RESPONSE)
        r.response_valid = t_valid;
      if (r.outputs_due == 0 && r.uncontended) begin
        longint seen = (r.op >= OP_EVICT_CLEAN) ? r.response_valid : r.first_valid;
        latency_checks++;
        if (seen - r.accepted != 7)
          fail($sformatf("uncontended %s: first output valid in cycle %0d after the transfer, not 7",
                         describe(r), seen - r.accepted));
      end
    endfunction

    function ref_hold new_hold(ref_request r, bit [41:0] addr, bit [11:0] acks, bit victim);
      ref_hold h = new;
      h.addr           = addr;
      h.victim         = victim;
      h.acks_due       = acks;
      h.completion_due = !victim;
      h.request        = r;
      holds.push_back(h);
      if (holds.size() > most_holds)
        most_holds = holds.size();
      if (holds.size() > 64)
        fail($sformatf("%s takes a conflict buffer entry while all 64 are in use", describe(r)));
      if (held_count.exists(line_key(addr)))
        held_count[line_key(addr)]++;
      else
        held_count[line_key(addr)] = 1;
      return h;
    endfunction

    function void release_hold(ref_hold h, longint now);
      foreach (holds[i])
        if (holds[i] == h) begin
          holds.delete(i);
          break;
        end
      if (--held_count[line_key(h.addr)] == 0)
        held_count.delete(line_key(h.addr));
      released_at[line_key(h.addr)] = now;
      if (h.error_read) begin
        error_holds[h.addr[13:5]]--;
        error_released_at[h.addr[13:5]] = now;
      end
      releases++;
    endfunction

    function void give_entry(ref_hold h, int entry, string what);
      if (h.entry < 0) begin
        foreach (holds[i])
          if (holds[i] != h && holds[i].entry == entry)
            fail($sformatf("%s uses conflict buffer entry %0d, which still holds %h",
                           what, entry, holds[i].addr));
        h.entry = entry;
      end else if (h.entry != entry) begin
        fail($sformatf("%s carries entry %0d, but its earlier messages carried %0d",
                       what, entry, h.entry));
      end
    endfunction

    // ------------------------------------------------------------------
    // Data-bank commands
    // ------------------------------------------------------------------

    function int choose_way(int set);
      for (int w = 0; w < WAYS; w++)
        if (!way_valid[set][w])
          return w;
      for (int w = 0; w < WAYS; w++)
        if (!way_recent[set][w])
          return w;
      return 0;
    endfunction

    // The agent is the one that receives or supplies the data, which for a
    // downgrade is the old owner rather than the requester.
    function void expect_allocation(ref_request r, int op, bit dirty, int agent);
      int        set = r.addr[13:5];
      int        way = choose_way(set);
      bit        victim = way_valid[set][way] && way_dirty[set][way];
      ref_output o = new;
      o.channel = CHANNEL_BANK;
      o.request = r;
      o.set     = set;
      o.beats.push_back(command_word(op, set, way, agent, r.txn, victim));
      o.beats.push_back(tag_word(CMD_TAG, r.addr[41:14]));
      if (victim) begin
        o.beats.push_back(tag_word(CMD_VICTIM_TAG, way_tag[set][way]));
        victim_beats++;
        if (way == victim_written_way)
          victim_flag_after_write++;
      end
      expect_output(o);
      way_tag[set][way]   = r.addr[41:14];
      way_valid[set][way] = 1'b1;
      way_dirty[set][way] = dirty;

      // The way a miss allocates counts as used, like a newly written entry.
      way_recent[set] = mark_way(way_recent[set], way);
    endfunction

    function void expect_hit_command(ref_request r, int op, int way, int agent);
      int        set = r.addr[13:5];
      ref_output o = new;
      o.channel = CHANNEL_BANK;
      o.request = r;
      o.set     = set;
      o.beats.push_back(command_word(op, set, way, agent, r.txn, 1'b0));
      expect_output(o);
      if (op == CMD_WRITE)
        way_dirty[set][way] = 1'b1;
    endfunction

    function void read_or_fill(ref_request r, int hit_way);
      if (hit_way >= 0)
        expect_hit_command(r, CMD_READ, hit_way, r.agent);
      else
        expect_allocation(r, CMD_FILL, 1'b0, r.agent);
    endfunction

    function void write_or_allocate(ref_request r, int hit_way, int agent);
      if (hit_way >= 0)
        expect_hit_command(r, CMD_WRITE, hit_way, agent);
      else
        expect_allocation(r, CMD_WRITE_ALLOC, 1'b1, agent);
    endfunction

    // First beat of the request's own command on a directory miss, without
    // changing the cache.
    function bit [31:0] own_first_beat(ref_request r, int hit_way);
      int set = r.addr[13:5];
      int way = hit_way >= 0 ? hit_way : choose_way(set);
      if (hit_way >= 0)
        return command_word(CMD_READ, set, way, r.agent, r.txn, 1'b0);
      return command_word(CMD_FILL, set, way, r.agent, r.txn,
                          way_valid[set][way] && way_dirty[set][way]);
    endfunction

    function int only_agent(bit [11:0] presence);
      for (int a = 0; a < 12; a++)
        if (presence[a])
          return a;
      return 0;
    endfunction

    function int way_of_tag(int set, bit [27:0] tag);
      for (int w = 0; w < WAYS; w++)
        if (way_valid[set][w] && way_tag[set][w] == tag)
          return w;
      return -1;
    endfunction

    // A unique victim's owner may hold the line modified: its data go to
    // the victim's cache way, or to memory when no way holds the line.
    function bit [31:0] victim_first_beat(ref_request r, int set, int victim);
      int owner = only_agent(entry_presence[set][victim]);
      int way = way_of_tag(set, entry_tag[set][victim]);
      if (way >= 0)
        return command_word(CMD_WRITE, set, way, owner, r.txn, 1'b0);
      return command_word(CMD_MEMORY_WRITE, set, 0, owner, r.txn, 1'b0);
    endfunction

    function void expect_victim_command(ref_request r, int set, int victim);
      int        way = way_of_tag(set, entry_tag[set][victim]);
      ref_output o = new;
      o.channel = CHANNEL_BANK;
      o.request = r;
      o.set     = set;
      o.beats.push_back(victim_first_beat(r, set, victim));
      if (way >= 0) begin
        way_dirty[set][way] = 1'b1;
        victim_written_way  = way;
        victim_way_writes++;
      end else begin
        o.beats.push_back(tag_word(CMD_TAG, entry_tag[set][victim]));
        victim_memory_writes++;
      end
      expect_output(o);
    endfunction

    // ------------------------------------------------------------------
    // Stored-word errors
    // ------------------------------------------------------------------

    function bit [125:0] directory_word(int set, int way, int word, output bit [125:0] known);
      bit [125:0] data;
      data  = '0;
      known = '1;
      for (int j = 0; j < 3; j++) begin
        int e = 12 * way + 3 * word + j;
        data[42*j +: 28]      = entry_tag[set][e];
        data[42*j + 28 +: 2]  = entry_state[set][e];
        data[42*j + 30 +: 12] = entry_presence[set][e];
        if (!entry_tag_known[set][e])
          known[42*j +: 28] = '0;
      end
      return data;
    endfunction

    // Counts the wrong bits of every group in a set, the known ones and
    // those that may be wrong, and gives each word the worst of its groups.
    function void count_errors(int set, output bit ce, output bit ce_maybe, output bit ue,
                               output int status [2][4]);
      ce       = 1'b0;
      ce_maybe = 1'b0;
      ue       = 1'b0;
      for (int d = 0; d < 2; d++)
        for (int k = 0; k < 4; k++) begin
          bit [125:0] known;
          bit [125:0] data = directory_word(set, d, k, known);
          status[d][k] = WORD_CLEAN;
          for (int h = 0; h < 2; h++) begin
            int       g      = 2 * k + h;
            int       low    = data_errors[set][d][k][h] + check_errors[set][d][g];
            int       high   = low + data_maybe[set][d][k][h] + check_maybe[set][d][g];
            bit [62:0] group = data[63*h +: 63];
            bit [62:0] group_known = known[63*h +: 63];
            bit [7:0]  code  = secded_code(group);
            foreach (stuck[i]) begin
              ref_stuck s = stuck[i];
              if (s.set != set || s.way != d)
                continue;
              if (s.check) begin
                for (int b = 0; b < 8; b++)
                  if (s.mask[8*g + b]) begin
                    if (&group_known) begin
                      if (code[b] != s.value[8*g + b]) begin
                        low++;
                        high++;
                      end
                    end else begin
                      high++;
                    end
                  end
              end else if (s.word == k) begin
                for (int b = 0; b < 63; b++)
                  if (s.mask[63*h + b]) begin
                    if (group_known[b]) begin
                      if (group[b] != s.value[63*h + b]) begin
                        low++;
                        high++;
                      end
                    end else begin
                      high++;
                    end
                  end
              end
            end
            if (low >= 2) begin
              ue = 1'b1;
              status[d][k] = WORD_UNCORRECTABLE;
            end else if (high >= 2) begin
              fail($sformatf("set %0d way %0d word %0d group %0d: error count unpredictable", set,
                             d, k, h));
            end else if (low == 1) begin
              ce = 1'b1;
              if (status[d][k] < WORD_CORRECTABLE)
                status[d][k] = WORD_CORRECTABLE;
            end else if (high == 1) begin
              ce_maybe = 1'b1;
              if (status[d][k] < WORD_MAYBE)
                status[d][k] = WORD_MAYBE;
            end
          end
        end
    endfunction

    function void clear_word(int set, int way, int word);
      for (int h = 0; h < 2; h++) begin
        data_errors[set][way][word][h]       = 0;
        data_maybe[set][way][word][h]        = 1'b0;
        check_errors[set][way][2 * word + h] = 0;
        check_maybe[set][way][2 * word + h]  = 1'b0;
      end
    endfunction

    // A single known error becomes one that may or may not be left.
    function void soften_word(int set, int way, int word);
      for (int h = 0; h < 2; h++) begin
        int g = 2 * word + h;
        if (data_errors[set][way][word][h] == 1) begin
          data_errors[set][way][word][h] = 0;
          data_maybe[set][way][word][h]  = 1'b1;
        end
        if (check_errors[set][way][g] == 1) begin
          check_errors[set][way][g] = 0;
          check_maybe[set][way][g]  = 1'b1;
        end
      end
    endfunction

    function void clear_way_checks(int set, int way);
      for (int g = 0; g < 8; g++) begin
        check_errors[set][way][g] = 0;
        check_maybe[set][way][g]  = 1'b0;
      end
    endfunction

    function void soften_way_checks(int set, int way);
      for (int g = 0; g < 8; g++)
        if (check_errors[set][way][g] == 1) begin
          check_errors[set][way][g] = 0;
          check_maybe[set][way][g]  = 1'b1;
        end
    endfunction

    // The update writes back the first word, way 14 words 0 to 3 and then
    // way 15, that has a correctable group. The check-code word of that way
    // is written with it from the corrected read data, which also corrects
    // a check-bit error of the way's other words; their data bits stay as
    // stored. Where a word before it may or may not hold an error, either
    // of the two can be the one written.
    function void write_back_first(int set, int status [2][4]);
      int written = WRITTEN_NONE;
      for (int d = 0; d < 2; d++)
        for (int k = 0; k < 4; k++)
          if (status[d][k] == WORD_CORRECTABLE) begin
            if (written == WRITTEN_NONE) begin
              clear_word(set, d, k);
              clear_way_checks(set, d);
            end else if (written == WRITTEN_MAYBE) begin
              soften_word(set, d, k);
              soften_way_checks(set, d);
            end
            written = WRITTEN_ONE;
          end else if (status[d][k] == WORD_MAYBE && written == WRITTEN_NONE) begin
            clear_word(set, d, k);
            soften_way_checks(set, d);
            written = WRITTEN_MAYBE;
          end
    endfunction

    // A word whose entry the update changes is written whole with its way's
    // check-code word, so a correctable error left in either may be
    // corrected on the way.
    function void entry_rewritten(int set, int entry);
      soften_word(set, entry / 12, (entry % 12) / 3);
      soften_way_checks(set, entry / 12);
    endfunction

    function void flip_data(int set, int way, int word, bit [127:0] mask);
      data_errors[set][way][word][0] += $countones(mask[62:0]);
      data_errors[set][way][word][1] += $countones(mask[125:63]);
    endfunction

    function void flip_check(int set, int way, bit [63:0] mask);
      for (int g = 0; g < 8; g++)
        check_errors[set][way][g] += $countones(mask[8*g +: 8]);
    endfunction

    function void stick(int set, int way, int word, bit check, bit [127:0] mask, bit [127:0] value);
      ref_stuck s = new;
      s.set   = set;
      s.way   = way;
      s.word  = word;
      s.check = check;
      s.mask  = mask;
      s.value = value;
      stuck.push_back(s);
    endfunction

    // After release a stuck bit may keep its stuck value until the word
    // is next written, so its group may show one error at the next lookup.
    function void unstick(int set, int way, int word, bit check);
      for (int i = stuck.size() - 1; i >= 0; i--) begin
        ref_stuck s = stuck[i];
        if (s.set != set || s.way != way || s.check != check || (!check && s.word != word))
          continue;
        for (int b = 0; b < 128; b++)
          if (s.mask[b]) begin
            if (check && b < 64)
              check_maybe[set][way][b / 8] = 1'b1;
            else if (!check && b < 126)
              data_maybe[set][way][word][b / 63] = 1'b1;
          end
        stuck.delete(i);
      end
    endfunction

    // ------------------------------------------------------------------
    // Directory victim
    // ------------------------------------------------------------------

    // The victim's own data command goes ahead of the request's, whose fill
    // may then take the way that the victim's write has just made dirty.
    function void settle_victim(ref_victim_choice choice, int victim);
      ref_request r = choice.request;
      int         set = r.addr[13:5];
      bit [41:0]  victim_addr = {entry_tag[set][victim], set[8:0], r.addr[4:0]};
      ref_hold    h = new_hold(r, victim_addr, entry_presence[set][victim], 1'b1);
      directory_victims++;
      expect_probes(r, h, victim_addr, PROBE_INVALIDATE, entry_presence[set][victim], 1'b0, 1'b1);
      if (choice.memory_write != null)
        choice.memory_write.beats[1] = tag_word(CMD_TAG, entry_tag[set][victim]);
      else if (entry_state[set][victim] == STATE_UNIQUE)
        expect_victim_command(r, set, victim);
      if (!choice.own_command_sent)
        read_or_fill(r, choice.hit_way);
      victim_written_way = -1;
      entry_rewritten(set, victim);
      entry_tag[set][victim]       = choice.new_tag;
      entry_state[set][victim]     = choice.new_state;
      entry_presence[set][victim]  = choice.new_presence;
      entry_tag_known[set][victim] = 1'b1;
      entry_recent[set]            = mark_entry(entry_recent[set], victim);
    endfunction

    function void close_choice(ref_victim_choice choice, int victim);
      int set = choice.request.addr[13:5];
      undecided[set] = null;
      undecided_count--;
      choice.request.outputs_due--;
      settle_victim(choice, victim);
    endfunction

    // Entries whose line was released so close to the lookup that the
    // slice may or may not have seen it are kept as candidates.
    function void choose_victim(ref_request r, int set, bit [27:0] tag, bit [1:0] state,
                                bit [11:0] presence, int hit_way, longint t_high);
      int               status[ENTRIES];
      int               candidates[$];
      bit               definite = 1'b0;
      ref_victim_choice choice;
      if (error_holds[set] > 0 || error_released_at[set] > t_high) begin
        fail($sformatf("%s evicted a directory entry while a read served for an uncorrectable error held a line of set %0d",
                       describe(r), set));
        return;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        bit [36:0] key = {entry_tag[set][e], set[8:0]};
        if (held_count.exists(key))
          status[e] = 2;
        else if (released_at.exists(key) && released_at[key] + release_slack > r.accepted)
          status[e] = released_at[key] > t_high ? 2 : 1;
        else
          status[e] = 0;
      end
      for (int e = 0; e < ENTRIES; e++)
        if (!entry_recent[set][e]) begin
          if (status[e] == 2)
            held_skips++;
          break;
        end
      for (int pass = 0; pass < 2 && !definite; pass++)
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry_recent[set][e] != pass[0])
            continue;
          if (status[e] == 0) begin
            candidates.push_back(e);
            definite = 1'b1;
            break;
          end
          if (status[e] == 1)
            candidates.push_back(e);
        end
      if (candidates.size() == 0) begin
        fail($sformatf("%s was looked up in set %0d while every directory entry was held",
                       describe(r), set));
        return;
      end
      choice              = new;
      choice.request      = r;
      choice.candidates   = candidates;
      choice.new_tag      = tag;
      choice.new_state    = state;
      choice.new_presence = presence;
      choice.hit_way      = hit_way;
      if (candidates.size() == 1) begin
        settle_victim(choice, candidates[0]);
      end else begin
        undecided[set] = choice;
        undecided_count++;
        open_choices++;
        r.outputs_due++;
      end
    endfunction

    function bit settle_by_probe(int set, bit [41:0] addr);
      ref_victim_choice choice = undecided[set];
      if (choice == null)
        return 1'b0;
      foreach (choice.candidates[i]) begin
        int e = choice.candidates[i];
        if (entry_tag[set][e] == addr[41:14]) begin
          close_choice(choice, e);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // The first command of the lookup tells a unique victim by its owner
    // and way. Candidates that send no victim command all give the same
    // fill, which is sent, and their probe settles them later.
    function bit settle_by_command(int set, bit [31:0] beat);
      ref_victim_choice choice = undecided[set];
      ref_request       r;
      int               fitting[$];
      bit               unique_match = 1'b0;
      if (choice == null || choice.own_command_sent)
        return 1'b0;
      r = choice.request;
      foreach (choice.candidates[i]) begin
        int        e = choice.candidates[i];
        bit        owned = entry_state[set][e] == STATE_UNIQUE;
        bit [31:0] first = owned ? victim_first_beat(r, set, e) : own_first_beat(r, choice.hit_way);
        if (first == beat) begin
          fitting.push_back(e);
          unique_match |= owned;
        end
      end
      if (fitting.size() == 0)
        return 1'b0;
      if (fitting.size() == 1) begin
        close_choice(choice, fitting[0]);
        return 1'b1;
      end
      choice.candidates = fitting;

      // memory writes from one owner differ only in their tag beat
      if (unique_match) begin
        ref_output o = new;
        o.channel = CHANNEL_BANK;
        o.request = r;
        o.set     = set;
        o.choice  = choice;
        o.beats.push_back(beat);
        o.beats.push_back(tag_word(CMD_TAG, entry_tag[set][fitting[0]]));
        choice.memory_write = o;
        victim_memory_writes++;
        expect_output(o);
      end
      read_or_fill(r, choice.hit_way);
      choice.own_command_sent = 1'b1;
      return 1'b1;
    endfunction

    function void settle_by_tag(ref_victim_choice choice, bit [31:0] beat);
      int set = choice.request.addr[13:5];
      int pick = choice.candidates[0];
      foreach (choice.candidates[i])
        if (beat[2:0] == CMD_TAG && entry_tag[set][choice.candidates[i]] == beat[30:3])
          pick = choice.candidates[i];
      close_choice(choice, pick);
    endfunction

    // A later lookup of the set needs the choice before its probe has been
    // seen: take the entry that the latest release times favour.
    function void force_victim(int set, ref_request next);
      ref_victim_choice choice = undecided[set];
      int               pick = choice.candidates[0];
      foreach (choice.candidates[i])
        if (entry_tag[set][choice.candidates[i]] != next.addr[41:14]) begin
          pick = choice.candidates[i];
          break;
        end
      forced_choices++;
      close_choice(choice, pick);
    endfunction

    // ------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------

    function void look_up(ref_request r, longint t_high, longint now);
      int        set = r.addr[13:5];
      bit [27:0] tag = r.addr[41:14];
      int        hit_way = -1;
      int        hit_entry = -1;
      bit        ce;
      bit        ce_maybe;
      bit        ue;
      bit        is_read = r.op == OP_READ_SHARED || r.op == OP_READ_UNIQUE;
      int        word_status [2][4];
      bit [41:0] stored [ENTRIES];

      if (undecided[set] != null)
        force_victim(set, r);
      unprocessed--;
      r.looked_up = 1'b1;
      lookups++;
      last_lookup          = now;
      set_lookup_time[set] = now;
      if (held(r.addr))
        fail($sformatf("%s was looked up while its line was held, or a younger request of its set went first",
                       describe(r)));

      // stored-word errors
      count_errors(set, ce, ce_maybe, ue, word_status);
      if (ue)
        ue_count++;
      if (ce) begin
        ce_min++;
        ce_max++;
      end else if (ce_maybe) begin
        ce_max++;
      end
      if (!ue)
        write_back_first(set, word_status);
      for (int e = 0; e < ENTRIES; e++)
        stored[e] = {entry_presence[set][e], entry_state[set][e], entry_tag[set][e]};

      // compares
      for (int w = 0; w < WAYS; w++)
        if (way_valid[set][w] && way_tag[set][w] == tag)
          hit_way = w;
      if (!ue)
        for (int e = 0; e < ENTRIES; e++)
          if (entry_state[set][e] != STATE_INVALID && entry_tag[set][e] == tag)
            hit_entry = e;

      if (is_read && ue)
        error_read(r, hit_way);
      else if (is_read)
        directed_read(r, hit_way, hit_entry, t_high);
      else
        eviction(r, hit_way, hit_entry, ue);

      for (int e = 0; e < ENTRIES; e++)
        if (stored[e] != {entry_presence[set][e], entry_state[set][e], entry_tag[set][e]})
          entry_rewritten(set, e);
      if (hit_way >= 0)
        way_recent[set] = mark_way(way_recent[set], hit_way);
    endfunction

    // With no usable directory every other agent is invalidated, so the
    // requester is left with the only copy. While the read holds its line
    // no entry of the set is eligible as a victim.
    function void error_read(ref_request r, int hit_way);
      bit [11:0] targets = ~agent_bit(r.agent);
      ref_hold   h = new_hold(r, r.addr, targets, 1'b0);
      h.error_read = 1'b1;
      error_holds[r.addr[13:5]]++;
      expect_probes(r, h, r.addr, PROBE_INVALIDATE, targets, 1'b1, 1'b0);
      read_or_fill(r, hit_way);
      expect_response(r, h, RSP_GRANT_UNIQUE, 1'b1);
    endfunction

    function void directed_read(ref_request r, int hit_way, int hit_entry, longint t_high);
      int        set = r.addr[13:5];
      bit [11:0] self = agent_bit(r.agent);
      bit [11:0] presence = hit_entry >= 0 ? entry_presence[set][hit_entry] : 12'h0;
      bit [1:0]  state = hit_entry >= 0 ? entry_state[set][hit_entry] : STATE_INVALID;
      bit [1:0]  new_state;
      bit [11:0] new_presence;
      bit [11:0] targets = '0;
      int        kind = PROBE_INVALIDATE;
      bit        data = 1'b1;
      bit        downgrade = 1'b0;
      int        grant;
      ref_hold   h;

      if (state == STATE_INVALID) begin
        new_state    = r.op == OP_READ_SHARED ? STATE_SHARED : STATE_UNIQUE;
        new_presence = self;
        grant        = r.op == OP_READ_SHARED ? RSP_GRANT_SHARED : RSP_GRANT_UNIQUE;
      end else if (state == STATE_SHARED && r.op == OP_READ_SHARED) begin
        new_state    = STATE_SHARED;
        new_presence = presence | self;
        grant        = RSP_GRANT_SHARED;
      end else if (state == STATE_SHARED) begin
        new_state    = STATE_UNIQUE;
        new_presence = self;
        targets      = presence & ~self;
        grant        = RSP_GRANT_UNIQUE;
      end else if (presence == self) begin
        new_state    = state;
        new_presence = presence;
        grant        = RSP_GRANT_UNIQUE;
      end else if (r.op == OP_READ_SHARED) begin
        new_state    = STATE_SHARED;
        new_presence = presence | self;
        targets      = presence;
        kind         = PROBE_DOWNGRADE;
        data         = 1'b0;
        downgrade    = 1'b1;
        grant        = RSP_GRANT_SHARED;
      end else begin
        new_state    = STATE_UNIQUE;
        new_presence = self;
        targets      = presence;
        data         = 1'b0;
        grant        = RSP_GRANT_UNIQUE;
      end

      // broadcast mode changes only the read's own probes
      if (broadcast) begin
        targets = ~self;
        kind    = r.op == OP_READ_SHARED ? PROBE_DOWNGRADE : PROBE_INVALIDATE;
      end

      h = new_hold(r, r.addr, targets, 1'b0);
      expect_probes(r, h, r.addr, kind, targets, broadcast, 1'b0);
      expect_response(r, h, grant, 1'b0);

      // A downgraded owner's data are written into the cache, so that later
      // readers served by the data bank see them.
      if (downgrade) begin
        write_or_allocate(r, hit_way, only_agent(presence));
        if (hit_way >= 0)
          downgrade_writes++;
        else
          downgrade_allocations++;
      end

      // directory update
      if (hit_entry >= 0) begin
        if (data)
          read_or_fill(r, hit_way);
        entry_state[set][hit_entry]    = new_state;
        entry_presence[set][hit_entry] = new_presence;
        entry_recent[set]              = mark_entry(entry_recent[set], hit_entry);
      end else begin
        int free_entry = -1;
        for (int e = 0; e < ENTRIES; e++)
          if (entry_state[set][e] == STATE_INVALID) begin
            free_entry = e;
            break;
          end
        if (free_entry >= 0) begin
          read_or_fill(r, hit_way);
          entry_tag[set][free_entry]       = r.addr[41:14];
          entry_state[set][free_entry]     = new_state;
          entry_presence[set][free_entry]  = new_presence;
          entry_tag_known[set][free_entry] = 1'b1;
          entry_recent[set]                = mark_entry(entry_recent[set], free_entry);
        end else begin
          choose_victim(r, set, r.addr[41:14], new_state, new_presence, hit_way, t_high);
        end
      end
    endfunction

    // An eviction whose requester is no longer present lost the line to a
    // probe before its lookup, so its data are stale and are dropped. With
    // no directory to ask (an uncorrectable set), the data go to the cache.
    function void eviction(ref_request r, int hit_way, int hit_entry, bit error);
      int        set = r.addr[13:5];
      bit [11:0] self = agent_bit(r.agent);
      bit        dirty = r.op == OP_EVICT_DIRTY;
      if (error) begin
        if (dirty)
          write_or_allocate(r, hit_way, r.agent);
      end else if (hit_entry >= 0 && (entry_presence[set][hit_entry] & self) != 0) begin
        entry_presence[set][hit_entry] &= ~self;
        if (entry_presence[set][hit_entry] == 0) begin
          entry_state[set][hit_entry]     = STATE_INVALID;
          entry_tag_known[set][hit_entry] = 1'b0;
        end
        if (dirty)
          write_or_allocate(r, hit_way, r.agent);
      end else if (dirty && hit_entry >= 0) begin
        stale_evictions++;
      end else if (dirty) begin
        missed_dirty_evictions++;
      end
      if (!error && hit_entry >= 0)
        entry_recent[set] = mark_entry(entry_recent[set], hit_entry);
      expect_response(r, null, RSP_EVICT_DONE, error);
    endfunction

    // Looks up the requests of a set in arrival order, up to and including
    // the one given.
    function void advance_to(int set, ref_request target, longint t_valid, longint now);
      while (set_queue[set].size() > 0) begin
        ref_request r = set_queue[set].pop_front();
        look_up(r, t_valid - 1, now);
        if (r == target)
          break;
      end
    endfunction

    function ref_request queued(int set, int port, int agent, int txn);
      for (int i = 0; i < set_queue[set].size(); i++) begin
        ref_request r = set_queue[set][i];
        if (r.agent == agent && r.txn == txn && (port < 0 || r.port == port))
          return r;
      end
      return null;
    endfunction

    // ------------------------------------------------------------------
    // Output ports
    // ------------------------------------------------------------------

    function int find_command(bit [31:0] beat);
      for (int i = 0; i < commands.size(); i++) begin
        bit [31:0] first = commands[i].beats[0];
        if (first[11:3] == beat[11:3] && first[27:16] == beat[27:16])
          return i;
      end
      return -1;
    endfunction

    // A first beat is matched by set, agent and transaction number. Its
    // lookup may not have been made yet: the set's queue is then advanced,
    // at most up to the request that carries the command's transaction
    // number, because the agent may be an owner rather than the requester.
    function void take_command(bit [31:0] beat, longint t_valid, longint now);
      int         set;
      int         index;
      int         last = -1;
      ref_output  o;

      if (command_open != null) begin
        if (command_open.choice != null && undecided[command_open.set] == command_open.choice)
          settle_by_tag(command_open.choice, beat);
        if (beat != command_open.beats[command_beat])
          fail($sformatf("command beat %0d of %s is %h, expected %h", command_beat,
                         describe(command_open.request), beat, command_open.beats[command_beat]));
        command_beat++;
        if (command_beat == command_open.beats.size()) begin
          finish_output(command_open, command_valid);
          command_open = null;
        end
        return;
      end

      if (beat[2:0] > 3 && beat[2:0] != CMD_MEMORY_WRITE) begin
        fail($sformatf("command beat %h with op %0d comes without a first beat", beat, beat[2:0]));
        return;
      end
      set   = beat[11:3];
      index = find_command(beat);
      if (index < 0 && settle_by_command(set, beat))
        index = find_command(beat);
      if (index < 0)
        for (int i = 0; i < set_queue[set].size(); i++)
          if (set_queue[set][i].txn == beat[27:20]) begin
            last = i;
            break;
          end
      for (int i = 0; i <= last && index < 0; i++) begin
        advance_to(set, set_queue[set][0], t_valid, now);
        void'(settle_by_command(set, beat));
        index = find_command(beat);
      end
      if (index < 0) begin
        fail($sformatf("unexpected command %h (set %0d, agent %0d, txn %0d)", beat, set,
                       beat[19:16], beat[27:20]));
        return;
      end

      o = commands[index];
      for (int i = 0; i < index; i++)
        if (commands[i].request == o.request)
          fail($sformatf("command %h of %s comes ahead of its directory victim's command %h", beat,
                         describe(o.request), commands[i].beats[0]));
        else if (commands[i].set == o.set)
          fail($sformatf("command of %s overtakes that of %s in set %0d", describe(o.request),
                         describe(commands[i].request), o.set));
      commands.delete(index);
      if (beat != o.beats[0])
        fail($sformatf("command of %s is %h, expected %h", describe(o.request), beat, o.beats[0]));
      if (o.beats.size() == 1) begin
        finish_output(o, t_valid);
      end else begin
        command_open  = o;
        command_beat  = 1;
        command_valid = t_valid;
      end
    endfunction

    function bit command_pending();
      return command_open != null;
    endfunction

    function int find_probe(int port, bit [41:0] addr);
      for (int i = 0; i < probes[port].size(); i++) begin
        ref_output o = probes[port][i];
        if (o.word[41:5] == addr[41:5] && (o.is_victim || o.word[4:0] == addr[4:0]))
          return i;
      end
      return -1;
    endfunction

    // A read that evicts a victim sends the victim's probe on a port ahead
    // of its own. An open choice whose every candidate has a target on the
    // port should have been settled by that probe.
    function void check_victim_first(int port, ref_output own);
      int               set = own.set;
      bit [11:0]        side = port == PORT_MESH ? MESH_AGENTS : D2D_AGENTS;
      ref_victim_choice choice = undecided[set];
      bit               every = 1'b1;
      foreach (probes[port][i])
        if (probes[port][i].is_victim && probes[port][i].request == own.request)
          fail($sformatf("%s probe of %s comes ahead of its directory victim's probe %h",
                         port == PORT_MESH ? "mesh" : "d2d", describe(own.request),
                         probes[port][i].word));
      if (choice == null || choice.request != own.request)
        return;
      foreach (choice.candidates[i])
        every &= (entry_presence[set][choice.candidates[i]] & side) != 0;
      if (every)
        fail($sformatf("%s probe of %s comes ahead of its directory victim's probe",
                       port == PORT_MESH ? "mesh" : "d2d", describe(own.request)));
    endfunction

    function void take_probe(int port, bit [95:0] word, longint t_valid, longint now);
      bit [41:0] addr = word[41:0];
      int        set = addr[13:5];
      int        index = find_probe(port, addr);
      ref_output o;

      if (index < 0 && settle_by_probe(set, addr))
        index = find_probe(port, addr);
      while (index < 0 && set_queue[set].size() > 0) begin
        ref_request r = set_queue[set][0];
        advance_to(set, r, t_valid, now);
        if (undecided[set] != null)
          void'(settle_by_probe(set, addr));
        index = find_probe(port, addr);
      end
      if (index < 0) begin
        fail($sformatf("unexpected %s probe %h", port == PORT_MESH ? "mesh" : "d2d", word));
        return;
      end

      o = probes[port][index];
      probes[port].delete(index);
      if (!o.is_victim)
        check_victim_first(port, o);
      if ((word & o.compare) != (o.word & o.compare))
        fail($sformatf("%s probe %h for %s%s, expected %h under mask %h",
                       port == PORT_MESH ? "mesh" : "d2d", word,
                       o.is_victim ? "the directory victim of " : "", describe(o.request),
                       o.word, o.compare));
      give_entry(o.hold, word[61:56], $sformatf("probe of %h", addr));
      finish_output(o, t_valid);
    endfunction

    function void take_response(int port, bit [63:0] word, longint t_valid, longint now);
      int         agent = word[11:8];
      int         txn = word[19:12];
      bit [41:0]  addr = word[61:20];
      int         index = -1;
      ref_output  o;
      ref_request r;

      for (int i = 0; i < responses[port].size(); i++)
        if (responses[port][i].request.agent == agent && responses[port][i].request.txn == txn) begin
          index = i;
          break;
        end

      // a malformed request is answered in any order
      if (index < 0)
        foreach (malformed_queue[i]) begin
          r = malformed_queue[i];
          if (r.port == port && r.agent == agent && r.txn == txn) begin
            malformed_queue.delete(i);
            unprocessed--;
            r.looked_up = 1'b1;
            o = new;
            o.channel = CHANNEL_RESPONSE + port;
            o.request = r;
            o.word    = {32'h0, response_word(RSP_EVICT_DONE, 0, r.agent, r.txn, r.addr, 1'b1)};
            o.compare = {32'h0, ~64'h0};
            o.compare[7:2] = '0;
            expect_output(o);
            index = responses[port].size() - 1;
            break;
          end
        end

      if (index < 0) begin
        r = queued(addr[13:5], port, agent, txn);
        if (r != null)
          advance_to(addr[13:5], r, t_valid, now);
        for (int i = 0; i < responses[port].size(); i++)
          if (responses[port][i].request.agent == agent && responses[port][i].request.txn == txn) begin
            index = i;
            break;
          end
      end
      if (index < 0) begin
        fail($sformatf("unexpected %s response %h", port == PORT_MESH ? "mesh" : "d2d", word));
        return;
      end

      o = responses[port][index];
      responses[port].delete(index);
      if ((word & o.compare[63:0]) != (o.word[63:0] & o.compare[63:0]))
        fail($sformatf("response %h to %s, expected %h (entry field not compared)", word,
                       describe(o.request), o.word[63:0]));
      if (o.hold != null) begin
        if (o.hold.acks_due != 0)
          fail($sformatf("response to %s sent while acknowledgements from agents %h are due",
                         describe(o.request), o.hold.acks_due));
        give_entry(o.hold, word[7:2], $sformatf("grant of %h", o.request.addr));
        o.hold.grant_sent = 1'b1;
      end
      finish_output(o, t_valid);
    endfunction

    // ------------------------------------------------------------------
    // Acknowledgements
    // ------------------------------------------------------------------

    // Returns 1 when the acknowledgement is stray.
    function bit take_ack(int port, bit [63:0] word, longint now);
      int      kind = word[1:0];
      int      entry = word[7:2];
      int      agent = word[11:8];
      ref_hold h = hold_of_entry(entry);
      bit      stray = 1'b1;
      if (h != null) begin
        if (kind == ACK_PROBE && h.acks_due[agent]) begin
          h.acks_due[agent]   = 1'b0;
          h.acks_taken[agent] = 1'b1;
          stray = 1'b0;
        end else if (kind == ACK_COMPLETION && !h.victim && h.grant_sent && h.completion_due &&
                     agent == h.request.agent) begin
          h.completion_due = 1'b0;
          stray = 1'b0;
        end
        if (!stray && h.acks_due == 0 && !h.completion_due)
          release_hold(h, now);
      end
      if (stray)
        stray_count++;
      return stray;
    endfunction

    // ------------------------------------------------------------------
    // Queries for traffic
    // ------------------------------------------------------------------


    function int set_backlog(int set);
      return set_queue[set].size() + (undecided[set] != null);
    endfunction

    function bit [11:0] holders(bit [41:0] addr);
      int set = addr[13:5];
      for (int e = 0; e < ENTRIES; e++)
        if (entry_state[set][e] != STATE_INVALID && entry_tag[set][e] == addr[41:14])
          return entry_presence[set][e];
      return '0;
    endfunction


    function bit set_faulty(int set);
      foreach (stuck[i])
        if (stuck[i].set == set)
          return 1'b1;
      for (int d = 0; d < 2; d++) begin
        for (int k = 0; k < 4; k++)
          for (int h = 0; h < 2; h++)
            if (data_errors[set][d][k][h] != 0 || data_maybe[set][d][k][h])
              return 1'b1;
        for (int g = 0; g < 8; g++)
          if (check_errors[set][d][g] != 0 || check_maybe[set][d][g])
            return 1'b1;
      end
      return 1'b0;
    endfunction

    function string open_items();
      string text = "";
      if (unprocessed != 0)
        text = {text, $sformatf(" %0d requests not looked up;", unprocessed)};
      foreach (commands[i])
        text = {text, $sformatf(" command of %s due;", describe(commands[i].request))};
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < probes[p].size(); i++)
          text = {text, $sformatf(" probe %h due;", probes[p][i].word)};
        for (int i = 0; i < responses[p].size(); i++)
          text = {text, $sformatf(" response to %s due;", describe(responses[p][i].request))};
      end
      foreach (holds[i])
        text = {text, $sformatf(" entry %0d holds %h (acks %h, completion %0d);", holds[i].entry,
                                holds[i].addr, holds[i].acks_due, holds[i].completion_due)};
      return text;
    endfunction

  endclass

endpackage
