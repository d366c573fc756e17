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
