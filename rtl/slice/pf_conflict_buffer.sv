// ----------------------------------------------------------------------
// pf_conflict_buffer.sv    Held addresses, acknowledgement counts, victims
// ----------------------------------------------------------------------

module pf_conflict_buffer
  import pf_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Reservations taken when a read is chosen
  input  logic                     reserve,
  output logic                     two_free,

  // Hold check in the cycle of the SRAM read
  input  logic                     check_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  request_t                 check_request,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     check_read,
  input  logic                     check_exempt,
  output logic                     check_kill,
  output logic [CB_INDEX_BITS-1:0] check_held_entry,
  output logic [CB_INDEX_BITS-1:0] check_entry,
  output logic [ENTRIES-1:0]       check_held_mask,

  // Lookup results
  /* verilator lint_off UNUSEDSIGNAL */
  input  decision_t                decision,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CB_INDEX_BITS-1:0] victim_entry,

  // Acknowledgements
  input  logic                     mesh_ack_valid,
  input  logic [11:0]              mesh_ack_data,
  input  logic                     d2d_ack_valid,
  input  logic [11:0]              d2d_ack_data,
  output logic [1:0]               stray_count,

  // Grants released by their last probe acknowledgement
  output logic                     late_valid,
  output logic [62:0]              late_data,
  output logic                     late_remote,
  input  logic                     late_accept,

  output logic [CB_ENTRIES-1:0]    released_late,
  output logic                     freed
);

  // ----------------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------------
  logic [CB_ENTRIES-1:0]    valid;
  logic [CB_ENTRIES-1:0]    configured;
  logic [CB_ENTRIES-1:0]    rsp_pending;
  logic [CB_ENTRIES-1:0]    granted;
  logic [CB_ENTRIES-1:0]    dir_valid;
  logic [CB_ENTRIES-1:0]    set_held;
  logic [AGENTS-1:0]        ack_pending [CB_ENTRIES];
  logic [ADDR_BITS-1:0]     entry_addr [CB_ENTRIES];
  logic [3:0]               entry_agent [CB_ENTRIES];
  logic [7:0]               entry_txn [CB_ENTRIES];
  logic                     entry_remote [CB_ENTRIES];
  logic                     entry_unique [CB_ENTRIES];
  logic                     entry_error [CB_ENTRIES];
  logic [4:0]               entry_dir_index [CB_ENTRIES];
  logic [6:0]               available;
  logic [CB_ENTRIES-1:0]    released;

  // ----------------------------------------------------------------------
  // Free entries
  // ----------------------------------------------------------------------
  // The hold check allocates the lowest free entry and a victim the highest,
  // so both can allocate in one cycle.
  logic [CB_ENTRIES-1:0]    free;
  logic [CB_ENTRIES-1:0]    free_reversed;
  logic [CB_ENTRIES-1:0]    highest_reversed;
  logic [CB_ENTRIES-1:0]    lowest_free;
  logic [CB_ENTRIES-1:0]    highest_free;

  assign free = ~valid;
  assign lowest_free = first_one(free);

  for (genvar e = 0; e < CB_ENTRIES; e++) begin : g_reverse
    assign free_reversed[e] = free[CB_ENTRIES-1-e];
    assign highest_free[e] = highest_reversed[CB_ENTRIES-1-e];
  end

  assign highest_reversed = first_one(free_reversed);

  assign check_entry = one_hot_index(lowest_free);
  assign victim_entry = one_hot_index(highest_free);

  // ----------------------------------------------------------------------
  // Acknowledgements
  // ----------------------------------------------------------------------
  logic [1:0]               mesh_kind;
  logic [CB_INDEX_BITS-1:0] mesh_entry;
  logic [3:0]               mesh_agent;
  logic [1:0]               d2d_kind;
  logic [CB_INDEX_BITS-1:0] d2d_entry;
  logic [3:0]               d2d_agent;
  logic                     mesh_hit;
  logic                     d2d_hit;
  logic [AGENTS-1:0]        mesh_agent_bit;
  logic [AGENTS-1:0]        d2d_agent_bit;

  assign mesh_kind = mesh_ack_data[1:0];
  assign mesh_entry = mesh_ack_data[7:2];
  assign mesh_agent = mesh_ack_data[11:8];
  assign d2d_kind = d2d_ack_data[1:0];
  assign d2d_entry = d2d_ack_data[7:2];
  assign d2d_agent = d2d_ack_data[11:8];
  assign mesh_agent_bit = agent_bit(mesh_agent);
  assign d2d_agent_bit = agent_bit(d2d_agent);

  // ----------------------------------------------------------------------
  // Per-entry acknowledgement effects
  // ----------------------------------------------------------------------
  // Each entry judges an answer by its own state, so that no wide select
  // lies between the answer and the entry.
  logic [CB_ENTRIES-1:0]    mesh_here;
  logic [CB_ENTRIES-1:0]    d2d_here;
  logic [CB_ENTRIES-1:0]    finishing;
  logic [AGENTS-1:0]        ack_next [CB_ENTRIES];
  logic [CB_ENTRIES-1:0]    granted_next;
  logic                     same_answer;

  assign same_answer = (mesh_kind == d2d_kind) & (mesh_agent == d2d_agent);

  always_comb begin
    for (int e = 0; e < CB_ENTRIES; e++) begin
      logic mesh_expected;
      logic d2d_expected;
      mesh_expected = ((mesh_kind == ACK_PROBE) & configured[e] & ((ack_pending[e] & mesh_agent_bit) != '0)) |
                      ((mesh_kind == ACK_COMPLETION) & granted[e] & (entry_agent[e] == mesh_agent));
      d2d_expected = ((d2d_kind == ACK_PROBE) & configured[e] & ((ack_pending[e] & d2d_agent_bit) != '0)) |
                     ((d2d_kind == ACK_COMPLETION) & granted[e] & (entry_agent[e] == d2d_agent));
      mesh_here[e] = mesh_ack_valid & valid[e] & (mesh_entry == CB_INDEX_BITS'(e)) & mesh_expected;
      // The same answer on both ports in one cycle counts once
      d2d_here[e] = d2d_ack_valid & valid[e] & (d2d_entry == CB_INDEX_BITS'(e)) & d2d_expected &
                    ~(mesh_here[e] & same_answer);
      ack_next[e] = ack_pending[e] &
                    ~({AGENTS{mesh_here[e] & (mesh_kind == ACK_PROBE)}} & mesh_agent_bit) &
                    ~({AGENTS{d2d_here[e] & (d2d_kind == ACK_PROBE)}} & d2d_agent_bit);
      granted_next[e] = granted[e] &
                        ~(mesh_here[e] & (mesh_kind == ACK_COMPLETION)) &
                        ~(d2d_here[e] & (d2d_kind == ACK_COMPLETION));
      finishing[e] = (mesh_here[e] | d2d_here[e]) & ~rsp_pending[e] & (ack_next[e] == '0) & ~granted_next[e];
    end
  end

  assign mesh_hit = (mesh_here != '0);
  assign d2d_hit = (d2d_here != '0);
  assign stray_count = {1'b0, mesh_ack_valid & ~mesh_hit} + {1'b0, d2d_ack_valid & ~d2d_hit};

  // ----------------------------------------------------------------------
  // Hold check
  // ----------------------------------------------------------------------
  logic [CB_ENTRIES-1:0]    address_match;
  logic [CB_ENTRIES-1:0]    set_match;
  logic [CB_ENTRIES-1:0]    whole_set_match;
  logic [CB_ENTRIES-1:0]    read_release;
  logic                     held;
  logic                     allocate;

  always_comb begin
    for (int e = 0; e < CB_ENTRIES; e++) begin
      logic same_set;
      same_set = (entry_addr[e][13:5] == check_request.addr[13:5]);
      address_match[e] = valid[e] & same_set &
                         (entry_addr[e][ADDR_BITS-1:14] == check_request.addr[ADDR_BITS-1:14]);
      set_match[e] = valid[e] & dir_valid[e] & same_set;
      whole_set_match[e] = valid[e] & set_held[e] & same_set;
    end
  end

  // A read served without the directory holds a line that no entry names,
  // so while it is held every entry of its set counts as held.
  always_comb begin
    check_held_mask = {ENTRIES{whole_set_match != '0}};
    for (int e = 0; e < CB_ENTRIES; e++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        check_held_mask[i] = check_held_mask[i] | (set_match[e] & (entry_dir_index[e] == 5'(i)));
      end
    end
  end

  assign held = (address_match != '0);
  assign check_kill = check_valid & ~check_exempt & held;
  assign check_held_entry = one_hot_index(address_match);
  assign allocate = check_valid & check_read & ~check_exempt & ~held;

  // ----------------------------------------------------------------------
  // Lookup results
  // ----------------------------------------------------------------------
  logic                     configure;
  logic                     free_read;
  logic                     allocate_victim;
  logic [ADDR_BITS-1:0]     victim_addr;

  assign configure = decision.valid & decision.completed & decision.read_held;
  assign free_read = decision.valid & ~decision.completed & decision.read_held;
  assign allocate_victim = decision.valid & decision.completed & decision.victim_valid;
  assign victim_addr = {decision.victim_tag, decision.request.addr[13:0]};

  always_comb begin
    for (int e = 0; e < CB_ENTRIES; e++) begin
      read_release[e] = free_read & (decision.read_entry == CB_INDEX_BITS'(e));
    end
  end

  assign released = finishing | read_release;

  // Waiting requests learn of a release one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_late <= '0;
    end else begin
      released_late <= released;
    end
  end

  // ----------------------------------------------------------------------
  // Grants after acknowledgements
  // ----------------------------------------------------------------------
  // Entries whose acknowledgements are all in are registered before one of
  // them is chosen, so that the choice and the data selection have a cycle
  // of their own. A chosen entry leaves the register in the same edge.
  logic [CB_ENTRIES-1:0]    answer_ready;
  logic [CB_ENTRIES-1:0]    answer_waiting;
  logic [CB_ENTRIES-1:0]    answer_pick;
  logic [CB_ENTRIES-1:0]    answer_taken;
  logic                     answer_load;

  for (genvar e = 0; e < CB_ENTRIES; e++) begin : g_answer
    assign answer_ready[e] = valid[e] & configured[e] & rsp_pending[e] & (ack_pending[e] == '0);
  end

  assign answer_pick = first_one(answer_waiting);
  assign answer_taken = answer_pick & {CB_ENTRIES{answer_load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_waiting <= '0;
    end else begin
      answer_waiting <= answer_ready & ~answer_taken;
    end
  end

  // The chosen grant waits in a register for room in its response queue.
  // Its entry counts as granted from then on.
  assign answer_load = ~late_valid | late_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else if (answer_load) begin
      late_valid <= (answer_waiting != '0);
    end
  end

  logic [62:0]              answer_data;
  logic                     answer_remote;

  always_comb begin
    answer_data = '0;
    answer_remote = 1'b0;
    for (int e = 0; e < CB_ENTRIES; e++) begin
      answer_data = answer_data | ({63{answer_pick[e]}} &
                                   {entry_error[e], entry_addr[e], entry_txn[e], entry_agent[e],
                                    CB_INDEX_BITS'(e),
                                    entry_unique[e] ? RSP_GRANT_UNIQUE : RSP_GRANT_SHARED});
      answer_remote = answer_remote | (answer_pick[e] & entry_remote[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      late_remote <= answer_remote;
      late_data <= answer_data;
    end
  end

  // ----------------------------------------------------------------------
  // Entry registers
  // ----------------------------------------------------------------------
  for (genvar e = 0; e < CB_ENTRIES; e++) begin : g_entry
    logic take_check;
    logic load_check;
    logic take_victim;
    logic take_config;
    logic take_answer;
    logic address_clk;
    logic config_clk;
    logic [ADDR_BITS-1:0] stored_addr;
    logic [3:0] stored_agent;
    logic [7:0] stored_txn;
    logic stored_remote;
    logic stored_unique;
    logic stored_error;
    logic [4:0] stored_dir_index;

    assign take_check = allocate & lowest_free[e];
    assign load_check = check_valid & lowest_free[e];
    assign take_victim = allocate_victim & highest_free[e];
    assign take_config = configure & (decision.read_entry == CB_INDEX_BITS'(e));
    assign take_answer = answer_taken[e];

    // Address and requester, written at allocation. The lowest free entry
    // takes every checked address, so that the late hold result only decides
    // whether it becomes valid.
    pf_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (load_check | take_victim | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      stored_addr <= take_victim ? victim_addr : check_request.addr;
      stored_agent <= check_request.agent;
      stored_txn <= check_request.txn;
      stored_remote <= check_request.remote;
    end

    assign entry_addr[e] = stored_addr;
    assign entry_agent[e] = stored_agent;
    assign entry_txn[e] = stored_txn;
    assign entry_remote[e] = stored_remote;

    // Outcome, written when the lookup decides
    pf_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (take_config | take_victim | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      stored_unique <= (decision.rsp_kind == RSP_GRANT_UNIQUE);
      stored_error <= decision.rsp_error;
      stored_dir_index <= decision.dir_index;
    end

    assign entry_unique[e] = stored_unique;
    assign entry_error[e] = stored_error;
    assign entry_dir_index[e] = stored_dir_index;

    // Progress. A free entry holds no state, so the late hold check only
    // sets its valid bit.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
      end else begin
        valid[e] <= (valid[e] & ~released[e]) | take_victim | take_check;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        configured[e] <= 1'b0;
        rsp_pending[e] <= 1'b0;
        granted[e] <= 1'b0;
        dir_valid[e] <= 1'b0;
        set_held[e] <= 1'b0;
        ack_pending[e] <= '0;
      end else if (take_victim) begin
        configured[e] <= 1'b1;
        rsp_pending[e] <= 1'b0;
        granted[e] <= 1'b0;
        dir_valid[e] <= 1'b0;
        set_held[e] <= 1'b0;
        ack_pending[e] <= decision.victim_targets;
      end else if (take_config) begin
        configured[e] <= 1'b1;
        rsp_pending[e] <= decision.rsp_deferred;
        granted[e] <= decision.rsp_now;
        dir_valid[e] <= decision.dir_valid;
        set_held[e] <= decision.set_held;
        ack_pending[e] <= decision.rsp_deferred ? decision.probe_targets : '0;
      end else if (released[e]) begin
        configured[e] <= 1'b0;
        granted[e] <= 1'b0;
        dir_valid[e] <= 1'b0;
        set_held[e] <= 1'b0;
        ack_pending[e] <= '0;
      end else begin
        ack_pending[e] <= ack_next[e];
        granted[e] <= granted_next[e] | take_answer;
        if (take_answer) begin
          rsp_pending[e] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Free entries not yet promised
  // ----------------------------------------------------------------------
  logic                     check_returns;
  logic [1:0]               decision_returns;
  logic [1:0]               ack_returns;
  logic [1:0]               late_returns;
  logic                     reserved;

  // A read whose address is held gives back both of its entries
  assign check_returns = check_valid & check_read & ~check_exempt & held;
  assign decision_returns = !(decision.valid && decision.read_held) ? 2'd0 :
                            !decision.completed                    ? 2'd2 :
                            decision.victim_valid                  ? 2'd0 :
                                                                     2'd1;
  // Entries freed by last cycle's answers, counted from the registered
  // releases. Two answers to one entry free it once.
  logic                     mesh_hit_late;
  logic                     d2d_hit_late;
  logic [CB_INDEX_BITS-1:0] mesh_entry_late;
  logic [CB_INDEX_BITS-1:0] d2d_entry_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_hit_late <= 1'b0;
      d2d_hit_late <= 1'b0;
    end else begin
      mesh_hit_late <= mesh_hit;
      d2d_hit_late <= d2d_hit;
    end
  end

  always_ff @(posedge clk) begin
    mesh_entry_late <= mesh_entry;
    d2d_entry_late <= d2d_entry;
  end

  logic                     mesh_freed;
  logic                     d2d_freed;

  assign mesh_freed = mesh_hit_late & released_late[mesh_entry_late];
  assign d2d_freed = d2d_hit_late & released_late[d2d_entry_late];
  assign ack_returns = {1'b0, mesh_freed} +
                       {1'b0, d2d_freed & ~(mesh_hit_late & (mesh_entry_late == d2d_entry_late))};

  // Only an entry freed by an acknowledgement can have held a directory
  // entry, so only such a release can make a waiting read's victim eligible.
  // A read's entry given back by its retried lookup holds none.
  assign freed = mesh_freed | d2d_freed;

  // Returns count late, which only understates what is free. The entries
  // taken by the last issue are subtracted at the compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
      late_returns <= 2'd0;
      available <= 7'(CB_ENTRIES);
    end else begin
      reserved <= reserve;
      late_returns <= decision_returns;
      available <= available - {5'd0, reserved, 1'b0} + {5'd0, check_returns, 1'b0} +
                   {5'd0, late_returns} + {5'd0, ack_returns};
    end
  end

  assign two_free = (available >= (reserved ? 7'd4 : 7'd2));

endmodule
