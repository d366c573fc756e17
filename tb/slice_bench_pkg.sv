// ----------------------------------------------------------------------
// slice_bench_pkg.sv    Traffic sources and responders of the slice bench
// ----------------------------------------------------------------------

package slice_bench_pkg;

  // Request codes, as in the message formats
  localparam int READ_SHARED = 0;
  localparam int READ_UNIQUE = 1;
  localparam int EVICT_CLEAN = 2;
  localparam int EVICT_DIRTY = 3;

  // ----------------------------------------------------------------------
  // Random source
  // ----------------------------------------------------------------------

  // A local generator keeps every simulator on the same sequence.
  class bench_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      for (int i = 0; i < 8; i++)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() >> 33) % limit;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Traffic settings
  // ----------------------------------------------------------------------

  class traffic_config;
    // request sources
    int percent_offer[2]   = '{40, 40};
    int percent_read_shared = 45;
    int percent_read_unique = 30;
    int percent_evict_clean = 13;
    int percent_malformed  = 0;
    int percent_holder_evict = 70;
    int percent_reserved_noise = 50;

    // address pool: sets and tags per set
    int        sets[$];
    bit [27:0] tags[$];
    bit [4:0]  slice_bits;
    int        hot_percent = 0;

    // responders
    int ack_latency_low[2]  = '{1, 1};
    int ack_latency_high[2] = '{12, 12};
    int completion_extra[2] = '{0, 0};
    bit ack_any_order = 1'b1;
    int percent_stray = 0;

    // readies of the outputs
    int percent_ready[5]  = '{100, 100, 100, 100, 100};
    int stall_percent     = 0;
    int stall_low         = 10;
    int stall_high        = 30;
  endclass

  // ----------------------------------------------------------------------
  // Transaction numbers
  // ----------------------------------------------------------------------

  class txn_pool;
    bit [255:0] busy [16];
    int         next [16];

    function void clear();
      for (int a = 0; a < 16; a++) begin
        busy[a] = '0;
        next[a] = 0;
      end
    endfunction

    function new();
      clear();
    endfunction

    function int take(int agent);
      for (int i = 0; i < 256; i++) begin
        int txn = (next[agent] + i) % 256;
        if (!busy[agent][txn]) begin
          busy[agent][txn] = 1'b1;
          next[agent] = (txn + 1) % 256;
          return txn;
        end
      end
      return -1;
    endfunction

    function void give_back(int agent, int txn);
      busy[agent][txn] = 1'b0;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Directed requests
  // ----------------------------------------------------------------------

  class planned_request;
    bit [41:0] addr;
    int        op;
    int        agent;
    int        txn;
    longint    not_before;
  endclass

  // ----------------------------------------------------------------------
  // Acknowledgements waiting to be sent
  // ----------------------------------------------------------------------

  class ack_item;
    longint    due;
    bit [63:0] word;
  endclass

  class ack_queue;
    ack_item items[$];

    function void add(longint due, bit [63:0] word);
      ack_item item = new;
      item.due  = due;
      item.word = word;
      items.push_back(item);
    endfunction

    // Takes the oldest due item, or any due item when asked.
    function bit take(longint now, bit any_order, bench_random random, output bit [63:0] word);
      int due_index[$];
      foreach (items[i])
        if (items[i].due <= now)
          due_index.push_back(i);
      if (due_index.size() == 0)
        return 1'b0;
      begin
        int pick = due_index[0];
        if (any_order)
          pick = due_index[random.below(due_index.size())];
        else
          foreach (due_index[i])
            if (items[due_index[i]].due < items[pick].due)
              pick = due_index[i];
        word = items[pick].word;
        items.delete(pick);
      end
      return 1'b1;
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Line data
  // ----------------------------------------------------------------------

  // Data are a version number per line: 0 from memory, and each write by
  // an agent makes the next. NO_DATA marks a write whose supplier held
  // nothing to send.
  localparam int NO_DATA = -1;

  localparam int COPY_INVALID = 0;
  localparam int COPY_SHARED  = 1;
  localparam int COPY_UNIQUE  = 2;

  // One agent's copy of a line, and its writeback buffer once it has
  // decided to evict. The buffer answers probes until its eviction is done.
  class agent_copy;
    int state;
    int version;
    bit buffered;
    bit buffer_owner;
    int buffer_version;
    int evict_txn = -1;
  endclass

  // A read of a tracked line, with the data that reached its requester.
  class line_read;
    bit [36:0] key;
    int        agent;
    int        txn;
    int        owner_version = NO_DATA;
    bit        from_owner;
    int        bank_version = NO_DATA;
    bit        from_bank;
    bit        granted;
    bit        unique_grant;
    bit        checked;
  endclass

  // Follows the data of chosen lines through the slice's outputs: the data
  // bank executes the commands in channel order, and the agents answer
  // probes as the interface specification says. A reader must receive the
  // last version written, and a grant must leave one writer or only
  // readers.
  class data_tracker;
    int        latest    [bit [36:0]];
    int        memory    [bit [36:0]];
    bit [27:0] way_tag   [int];
    int        way_data  [int];
    agent_copy copies    [bit [40:0]];
    int        answers   [bit [48:0]];
    line_read  reads     [bit [11:0]];
    bit [31:0] beats[$];
    longint    reads_checked;
    string     failures[$];

    function void clear();
      latest.delete();
      memory.delete();
      way_tag.delete();
      way_data.delete();
      copies.delete();
      answers.delete();
      reads.delete();
      beats.delete();
    endfunction

    function bit [36:0] key_of(bit [41:0] addr);
      return addr[41:5];
    endfunction

    function bit tracked(bit [36:0] key);
      return latest.exists(key);
    endfunction

    function void track(bit [41:0] addr);
      if (!tracked(key_of(addr)))
        latest[key_of(addr)] = 0;
    endfunction

    function agent_copy copy_of(int agent, bit [36:0] key);
      bit [40:0] index = {agent[3:0], key};
      if (!copies.exists(index))
        copies[index] = new;
      return copies[index];
    endfunction

    function string name(bit [36:0] key);
      return $sformatf("line tag %h set %0d", key[36:9], key[8:0]);
    endfunction

    // ------------------------------------------------------------------
    // Agents
    // ------------------------------------------------------------------

    function void write(int agent, bit [41:0] addr);
      bit [36:0] key = key_of(addr);
      agent_copy c = copy_of(agent, key);
      if (c.state != COPY_UNIQUE) begin
        failures.push_back($sformatf("data: agent %0d writes %s without holding it unique", agent,
                                     name(key)));
        return;
      end
      latest[key]++;
      c.version = latest[key];
    endfunction

    // The line moves to the writeback buffer; the request follows later.
    function void start_eviction(int agent, bit [41:0] addr);
      agent_copy c = copy_of(agent, key_of(addr));
      c.buffered       = 1'b1;
      c.buffer_owner   = c.state == COPY_UNIQUE;
      c.buffer_version = c.version;
      c.evict_txn      = -1;
      c.state          = COPY_INVALID;
    endfunction

    function void take_request(bit [95:0] word);
      bit [36:0] key = key_of(word[41:0]);
      int        op = word[44:42];
      int        agent = word[48:45];
      int        txn = word[56:49];
      if (!tracked(key) || op > 3 || agent > 11)
        return;
      if (op <= 1) begin
        line_read r = new;
        r.key   = key;
        r.agent = agent;
        r.txn   = txn;
        reads[{agent[3:0], txn[7:0]}] = r;
      end else begin
        agent_copy c = copy_of(agent, key);
        if (!c.buffered)
          start_eviction(agent, word[41:0]);
        c.evict_txn = txn;
      end
    endfunction

    // A target that holds the line unique, in its cache or its buffer,
    // sends its data to the requester, or to the data bank for a victim.
    function void take_probe(bit [95:0] word, bit [11:0] side);
      bit [36:0] key = key_of(word[41:0]);
      int        kind = word[43:42];
      int        requester = word[66:63];
      int        txn = word[74:67];
      bit        victim = word[75];
      if (!tracked(key))
        return;
      for (int a = 0; a < 12; a++)
        if (word[44 + a] && side[a]) begin
          agent_copy c = copy_of(a, key);
          bit        owner = c.state == COPY_UNIQUE || (c.buffered && c.buffer_owner);
          int        version = c.state != COPY_INVALID ? c.version : c.buffer_version;
          if (owner) begin
            answers[{a[3:0], key, txn[7:0]}] = version;
            if (!victim && reads.exists({requester[3:0], txn[7:0]})) begin
              reads[{requester[3:0], txn[7:0]}].owner_version = version;
              reads[{requester[3:0], txn[7:0]}].from_owner    = 1'b1;
            end
          end
          c.buffer_owner = 1'b0;
          if (kind == 1 && !victim && c.state == COPY_UNIQUE)
            c.state = COPY_SHARED;
          else if (kind == 0 || victim)
            c.state = COPY_INVALID;
        end
    endfunction

    // ------------------------------------------------------------------
    // Data bank
    // ------------------------------------------------------------------

    // Data of a write: the eviction's buffer, the copy that the agent still
    // holds, or the answer that it gave to the lookup's probe.
    function int supplied(int agent, bit [36:0] key, int txn);
      agent_copy c;
      if (!tracked(key))
        return 0;
      c = copy_of(agent, key);
      if (c.buffered && c.evict_txn == txn)
        return c.buffer_version;
      if (c.state != COPY_INVALID)
        return c.version;
      if (answers.exists({agent[3:0], key, txn[7:0]}))
        return answers[{agent[3:0], key, txn[7:0]}];
      return NO_DATA;
    endfunction

    function int memory_data(bit [36:0] key);
      return memory.exists(key) ? memory[key] : 0;
    endfunction

    function void bank_data(int agent, int txn, int version);
      if (reads.exists({agent[3:0], txn[7:0]})) begin
        line_read r = reads[{agent[3:0], txn[7:0]}];
        r.bank_version = version;
        r.from_bank    = 1'b1;
        if (r.granted)
          check_read(r);
      end
    endfunction

    function void take_beat(bit [31:0] beat);
      int op;
      int need;
      beats.push_back(beat);
      op   = beats[0][2:0];
      need = op <= 1 ? 1 : (op == 6 ? 2 : 2 + beats[0][28]);
      if (beats.size() < need)
        return;
      execute();
      beats.delete();
    endfunction

    function void execute();
      bit [31:0] first = beats[0];
      int        op = first[2:0];
      int        set = first[11:3];
      int        way = 16 * set + first[15:12];
      int        agent = first[19:16];
      int        txn = first[27:20];
      bit [36:0] key;
      if (op == 2 || op == 3) begin
        if (first[28])
          memory[{beats[2][30:3], set[8:0]}] = way_data.exists(way) ? way_data[way] : 0;
        key          = {beats[1][30:3], set[8:0]};
        way_tag[way] = beats[1][30:3];
        if (op == 2) begin
          way_data[way] = memory_data(key);
          bank_data(agent, txn, way_data[way]);
        end else begin
          way_data[way] = supplied(agent, key, txn);
        end
      end else if (op == 6) begin
        key         = {beats[1][30:3], set[8:0]};
        memory[key] = supplied(agent, key, txn);
      end else if (way_tag.exists(way)) begin
        key = {way_tag[way], set[8:0]};
        if (op == 0)
          bank_data(agent, txn, way_data[way]);
        else
          way_data[way] = supplied(agent, key, txn);
      end
    endfunction

    // ------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------

    function void take_response(bit [63:0] word);
      int        kind = word[1:0];
      int        agent = word[11:8];
      int        txn = word[19:12];
      bit [36:0] key = key_of(word[61:20]);
      if (!tracked(key))
        return;
      if (kind == 2) begin
        agent_copy c = copy_of(agent, key);
        if (c.evict_txn == txn) begin
          c.buffered     = 1'b0;
          c.buffer_owner = 1'b0;
          c.evict_txn    = -1;
        end
        return;
      end
      if (!reads.exists({agent[3:0], txn[7:0]}))
        return;
      begin
        line_read  r = reads[{agent[3:0], txn[7:0]}];
        agent_copy mine;
        r.granted      = 1'b1;
        r.unique_grant = kind == 1;
        for (int a = 0; a < 12; a++) begin
          agent_copy other = copy_of(a, key);
          if (a == agent)
            continue;
          if (r.unique_grant && other.state != COPY_INVALID)
            failures.push_back($sformatf("data: agent %0d granted %s unique while agent %0d still holds it %s",
                                         agent, name(key), a,
                                         other.state == COPY_UNIQUE ? "unique" : "shared"));
          else if (!r.unique_grant && other.state == COPY_UNIQUE)
            failures.push_back($sformatf("data: agent %0d granted %s shared while agent %0d still holds it unique",
                                         agent, name(key), a));
        end
        mine         = copy_of(agent, key);
        mine.state   = r.unique_grant ? COPY_UNIQUE : COPY_SHARED;
        mine.version = NO_DATA;
        if (r.from_owner || r.from_bank)
          check_read(r);
      end
    endfunction

    // Data from an owner are newer than the bank's, so they win.
    function void check_read(line_read r);
      agent_copy c = copy_of(r.agent, r.key);
      int        version = r.from_owner ? r.owner_version : r.bank_version;
      if (r.checked)
        return;
      r.checked = 1'b1;
      reads_checked++;
      if (version != latest[r.key])
        failures.push_back($sformatf("data: agent %0d read %s (txn %0d) and received %s from %s, but the last version written is %0d",
                                     r.agent, name(r.key), r.txn,
                                     version == NO_DATA ? "no data" : $sformatf("version %0d", version),
                                     r.from_owner ? "the owner" : "the data bank", latest[r.key]));
      c.version = version;
      reads.delete({r.agent[3:0], r.txn[7:0]});
    endfunction

    // Granted reads still waiting for data, for the end of a case.
    function void check_delivered();
      foreach (reads[i])
        if (reads[i].granted)
          failures.push_back($sformatf("data: agent %0d was granted %s (txn %0d) but received no data",
                                       reads[i].agent, name(reads[i].key), reads[i].txn));
    endfunction

    function int version_of(int agent, bit [41:0] addr);
      agent_copy c = copy_of(agent, key_of(addr));
      return c.state == COPY_INVALID ? NO_DATA : c.version;
    endfunction

    function int copy_state(int agent, bit [41:0] addr);
      return copy_of(agent, key_of(addr)).state;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Random requests
  // ----------------------------------------------------------------------

  class traffic_source;
    traffic_config config_;
    bench_random   random;

    function new(traffic_config config_, bench_random random);
      this.config_ = config_;
      this.random  = random;
    endfunction

    function bit [41:0] line(int set, bit [27:0] tag);
      return {tag, set[8:0], config_.slice_bits};
    endfunction

    function bit [41:0] pick_line();
      int set;
      if (config_.hot_percent > 0 && random.chance(config_.hot_percent))
        set = config_.sets[0];
      else
        set = config_.sets[random.below(config_.sets.size())];
      return line(set, config_.tags[random.below(config_.tags.size())]);
    endfunction

    // mesh ports carry agents 0 to 7, d2d ports 8 to 11
    function int pick_agent(int port);
      return port == 0 ? random.below(8) : 8 + random.below(4);
    endfunction

    // Returns the request without its transaction number.
    function void make(int port, output bit [41:0] addr, output int op, output int agent);
      int roll = random.below(100);
      int reads = config_.percent_read_shared + config_.percent_read_unique;
      addr  = pick_line();
      agent = pick_agent(port);
      if (roll < config_.percent_read_shared)
        op = READ_SHARED;
      else if (roll < reads)
        op = READ_UNIQUE;
      else if (roll < reads + config_.percent_evict_clean)
        op = EVICT_CLEAN;
      else
        op = EVICT_DIRTY;
      if (random.chance(config_.percent_malformed)) begin
        int outside = random.below(12);
        if (random.chance(50))
          op = 4 + random.below(4);
        else if (port == 0)
          agent = 8 + random.below(8);
        else
          agent = outside < 8 ? outside : outside + 4;
      end
    endfunction

    function bit [95:0] noise(int bits_low, int bits_high);
      bit [95:0] value = {random.next()[31:0], random.next()};
      bit [95:0] keep = '0;
      for (int b = bits_low; b <= bits_high; b++)
        keep[b] = 1'b1;
      if (!random.chance(config_.percent_reserved_noise))
        return '0;
      return value & keep;
    endfunction

    function int ack_latency(int port);
      return random.range(config_.ack_latency_low[port], config_.ack_latency_high[port]);
    endfunction
  endclass

endpackage
