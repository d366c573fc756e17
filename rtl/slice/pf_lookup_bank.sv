// ----------------------------------------------------------------------
// pf_lookup_bank.sv    One lookup bank: macros, compares, decision
// ----------------------------------------------------------------------

module pf_lookup_bank
  import pf_slice_pkg::*;
#(
  parameter int MACRO_SETS = 1,
  parameter int INDEX_BITS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     config_broadcast,
  input  logic                     clearing,
  input  logic [7:0]               clear_word,

  // Issue
  input  logic                     issue_valid,
  input  request_t                 issue_request,
  input  logic                     issue_malformed,
  input  logic [INDEX_BITS-1:0]    issue_index,
  output logic                     slot_free,

  // Hold check in the read cycle
  output logic                     check_valid,
  output request_t                 check_request,
  output logic                     check_read,
  output logic                     check_exempt,
  output logic [INDEX_BITS-1:0]    check_index,
  input  logic                     check_kill,
  input  logic [CB_INDEX_BITS-1:0] check_entry,
  input  logic [ENTRIES-1:0]       check_held_mask,

  // Outcome
  output logic                     finish_valid,
  output logic [INDEX_BITS-1:0]    finish_index,
  output logic                     finish_retry,
  output decision_t                decision,
  output logic                     status_ce,
  output logic                     status_ue
);

  // ----------------------------------------------------------------------
  // Slot reservations
  // ----------------------------------------------------------------------
  // busy[k] marks the SRAM slot k cycles ahead as taken by an update. An
  // issue in this cycle reads in the next one, and its update follows four
  // cycles after the read.
  logic [5:1]            busy;
  logic [5:1]            busy_next;

  logic                  p1_valid;
  request_t              p1_request;
  logic                  p1_malformed;
  logic [INDEX_BITS-1:0] p1_index;
  logic                  kill;

  assign slot_free = ~busy[1] & ~busy[5];
  assign kill = p1_valid & check_kill;

  // A stopped lookup gives back its update slot
  always_comb begin
    busy_next = {1'b0, busy[5:2]};
    if (issue_valid) begin
      busy_next[4] = 1'b1;
    end
    if (kill) begin
      busy_next[3] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
    end
  end

  // ----------------------------------------------------------------------
  // Cycle 1: request selected for this bank
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      p1_request <= issue_request;
      p1_malformed <= issue_malformed;
      p1_index <= issue_index;
    end
  end

  assign check_valid = p1_valid;
  assign check_request = p1_request;
  assign check_read = ~p1_request.op[1];
  assign check_exempt = p1_malformed;
  assign check_index = p1_index;

  // ----------------------------------------------------------------------
  // Cycle 2: SRAM read and hold check
  // ----------------------------------------------------------------------
  logic                     p2_valid;
  request_t                 p2_request;
  logic                     p2_malformed;
  logic [INDEX_BITS-1:0]    p2_index;
  logic                     p2_read_held;
  logic [CB_INDEX_BITS-1:0] p2_read_entry;
  logic [ENTRIES-1:0]       p2_held_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid & ~kill;
    end
  end

  always_ff @(posedge clk) begin
    p2_request <= p1_request;
    p2_malformed <= p1_malformed;
    p2_index <= p1_index;
    p2_read_held <= ~p1_request.op[1] & ~p1_malformed;
    p2_read_entry <= check_entry;
    p2_held_mask <= check_held_mask;
  end

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------
  logic [7:0]   ram_addr;
  logic         ram_odd;
  logic [3:0]   tag_ce;
  logic [3:0]   tag_we;
  logic [127:0] tag_wdata [4];
  logic [127:0] tag_rdata [4];
  logic [127:0] tag_rdata_even [4];
  logic [7:0]   dir_ce;
  logic [7:0]   dir_we;
  logic [127:0] dir_wdata [8];
  logic [127:0] dir_rdata [8];
  logic [127:0] dir_rdata_even [8];
  logic [1:0]   chk_ce;
  logic [1:0]   chk_we;
  logic [63:0]  chk_wdata [2];
  logic [63:0]  chk_rdata [2];
  logic [63:0]  chk_rdata_even [2];
  logic         even_ce;

  logic         upd_valid;
  logic [7:0]   upd_word;
  logic         upd_odd;
  logic [3:0]   upd_tag_we;
  logic [7:0]   upd_dir_we;
  logic [1:0]   upd_chk_we;

  // Clearing, then updates in their reserved slots, then lookups
  always_comb begin
    ram_addr = p1_request.addr[13:6];
    ram_odd = p1_request.addr[5];
    tag_ce = {4{p1_valid}};
    tag_we = '0;
    dir_ce = {8{p1_valid}};
    dir_we = '0;
    chk_ce = {2{p1_valid}};
    chk_we = '0;
    if (clearing) begin
      ram_addr = clear_word;
      tag_ce = '1;
      tag_we = '1;
      dir_ce = '1;
      dir_we = '1;
      chk_ce = '1;
      chk_we = '1;
    end else if (upd_valid) begin
      ram_addr = upd_word;
      ram_odd = upd_odd;
      tag_ce = upd_tag_we;
      tag_we = upd_tag_we;
      dir_ce = upd_dir_we;
      dir_we = upd_dir_we;
      chk_ce = upd_chk_we;
      chk_we = upd_chk_we;
    end
  end

  assign even_ce = clearing | (MACRO_SETS == 1) | ~ram_odd;

  pf_sram_256x128 u_tag_ram_0 (.clk(clk), .ce(tag_ce[0] & even_ce), .we(tag_we[0]), .addr(ram_addr), .wdata(tag_wdata[0]), .rdata(tag_rdata_even[0]));
  pf_sram_256x128 u_tag_ram_1 (.clk(clk), .ce(tag_ce[1] & even_ce), .we(tag_we[1]), .addr(ram_addr), .wdata(tag_wdata[1]), .rdata(tag_rdata_even[1]));
  pf_sram_256x128 u_tag_ram_2 (.clk(clk), .ce(tag_ce[2] & even_ce), .we(tag_we[2]), .addr(ram_addr), .wdata(tag_wdata[2]), .rdata(tag_rdata_even[2]));
  pf_sram_256x128 u_tag_ram_3 (.clk(clk), .ce(tag_ce[3] & even_ce), .we(tag_we[3]), .addr(ram_addr), .wdata(tag_wdata[3]), .rdata(tag_rdata_even[3]));
  pf_sram_256x128 u_dir_ram_0_0 (.clk(clk), .ce(dir_ce[0] & even_ce), .we(dir_we[0]), .addr(ram_addr), .wdata(dir_wdata[0]), .rdata(dir_rdata_even[0]));
  pf_sram_256x128 u_dir_ram_0_1 (.clk(clk), .ce(dir_ce[1] & even_ce), .we(dir_we[1]), .addr(ram_addr), .wdata(dir_wdata[1]), .rdata(dir_rdata_even[1]));
  pf_sram_256x128 u_dir_ram_0_2 (.clk(clk), .ce(dir_ce[2] & even_ce), .we(dir_we[2]), .addr(ram_addr), .wdata(dir_wdata[2]), .rdata(dir_rdata_even[2]));
  pf_sram_256x128 u_dir_ram_0_3 (.clk(clk), .ce(dir_ce[3] & even_ce), .we(dir_we[3]), .addr(ram_addr), .wdata(dir_wdata[3]), .rdata(dir_rdata_even[3]));
  pf_sram_256x128 u_dir_ram_1_0 (.clk(clk), .ce(dir_ce[4] & even_ce), .we(dir_we[4]), .addr(ram_addr), .wdata(dir_wdata[4]), .rdata(dir_rdata_even[4]));
  pf_sram_256x128 u_dir_ram_1_1 (.clk(clk), .ce(dir_ce[5] & even_ce), .we(dir_we[5]), .addr(ram_addr), .wdata(dir_wdata[5]), .rdata(dir_rdata_even[5]));
  pf_sram_256x128 u_dir_ram_1_2 (.clk(clk), .ce(dir_ce[6] & even_ce), .we(dir_we[6]), .addr(ram_addr), .wdata(dir_wdata[6]), .rdata(dir_rdata_even[6]));
  pf_sram_256x128 u_dir_ram_1_3 (.clk(clk), .ce(dir_ce[7] & even_ce), .we(dir_we[7]), .addr(ram_addr), .wdata(dir_wdata[7]), .rdata(dir_rdata_even[7]));
  pf_sram_256x64  u_dir_chk_0 (.clk(clk), .ce(chk_ce[0] & even_ce), .we(chk_we[0]), .addr(ram_addr), .wdata(chk_wdata[0]), .rdata(chk_rdata_even[0]));
  pf_sram_256x64  u_dir_chk_1 (.clk(clk), .ce(chk_ce[1] & even_ce), .we(chk_we[1]), .addr(ram_addr), .wdata(chk_wdata[1]), .rdata(chk_rdata_even[1]));

  // With one bank per slice, set bit 0 picks one macro of each pair
  if (MACRO_SETS == 2) begin : g_odd_sets
    logic         odd_ce;
    logic [127:0] tag_rdata_odd [4];
    logic [127:0] dir_rdata_odd [8];
    logic [63:0]  chk_rdata_odd [2];

    assign odd_ce = clearing | ram_odd;

    pf_sram_256x128 u_tag_ram_0 (.clk(clk), .ce(tag_ce[0] & odd_ce), .we(tag_we[0]), .addr(ram_addr), .wdata(tag_wdata[0]), .rdata(tag_rdata_odd[0]));
    pf_sram_256x128 u_tag_ram_1 (.clk(clk), .ce(tag_ce[1] & odd_ce), .we(tag_we[1]), .addr(ram_addr), .wdata(tag_wdata[1]), .rdata(tag_rdata_odd[1]));
    pf_sram_256x128 u_tag_ram_2 (.clk(clk), .ce(tag_ce[2] & odd_ce), .we(tag_we[2]), .addr(ram_addr), .wdata(tag_wdata[2]), .rdata(tag_rdata_odd[2]));
    pf_sram_256x128 u_tag_ram_3 (.clk(clk), .ce(tag_ce[3] & odd_ce), .we(tag_we[3]), .addr(ram_addr), .wdata(tag_wdata[3]), .rdata(tag_rdata_odd[3]));
    pf_sram_256x128 u_dir_ram_0_0 (.clk(clk), .ce(dir_ce[0] & odd_ce), .we(dir_we[0]), .addr(ram_addr), .wdata(dir_wdata[0]), .rdata(dir_rdata_odd[0]));
    pf_sram_256x128 u_dir_ram_0_1 (.clk(clk), .ce(dir_ce[1] & odd_ce), .we(dir_we[1]), .addr(ram_addr), .wdata(dir_wdata[1]), .rdata(dir_rdata_odd[1]));
    pf_sram_256x128 u_dir_ram_0_2 (.clk(clk), .ce(dir_ce[2] & odd_ce), .we(dir_we[2]), .addr(ram_addr), .wdata(dir_wdata[2]), .rdata(dir_rdata_odd[2]));
    pf_sram_256x128 u_dir_ram_0_3 (.clk(clk), .ce(dir_ce[3] & odd_ce), .we(dir_we[3]), .addr(ram_addr), .wdata(dir_wdata[3]), .rdata(dir_rdata_odd[3]));
    pf_sram_256x128 u_dir_ram_1_0 (.clk(clk), .ce(dir_ce[4] & odd_ce), .we(dir_we[4]), .addr(ram_addr), .wdata(dir_wdata[4]), .rdata(dir_rdata_odd[4]));
    pf_sram_256x128 u_dir_ram_1_1 (.clk(clk), .ce(dir_ce[5] & odd_ce), .we(dir_we[5]), .addr(ram_addr), .wdata(dir_wdata[5]), .rdata(dir_rdata_odd[5]));
    pf_sram_256x128 u_dir_ram_1_2 (.clk(clk), .ce(dir_ce[6] & odd_ce), .we(dir_we[6]), .addr(ram_addr), .wdata(dir_wdata[6]), .rdata(dir_rdata_odd[6]));
    pf_sram_256x128 u_dir_ram_1_3 (.clk(clk), .ce(dir_ce[7] & odd_ce), .we(dir_we[7]), .addr(ram_addr), .wdata(dir_wdata[7]), .rdata(dir_rdata_odd[7]));
    pf_sram_256x64  u_dir_chk_0 (.clk(clk), .ce(chk_ce[0] & odd_ce), .we(chk_we[0]), .addr(ram_addr), .wdata(chk_wdata[0]), .rdata(chk_rdata_odd[0]));
    pf_sram_256x64  u_dir_chk_1 (.clk(clk), .ce(chk_ce[1] & odd_ce), .we(chk_we[1]), .addr(ram_addr), .wdata(chk_wdata[1]), .rdata(chk_rdata_odd[1]));

    for (genvar m = 0; m < 4; m++) begin : g_tag_select
      assign tag_rdata[m] = p2_request.addr[5] ? tag_rdata_odd[m] : tag_rdata_even[m];
    end
    for (genvar m = 0; m < 8; m++) begin : g_dir_select
      assign dir_rdata[m] = p2_request.addr[5] ? dir_rdata_odd[m] : dir_rdata_even[m];
    end
    for (genvar m = 0; m < 2; m++) begin : g_chk_select
      assign chk_rdata[m] = p2_request.addr[5] ? chk_rdata_odd[m] : chk_rdata_even[m];
    end
  end else begin : g_even_sets
    assign tag_rdata = tag_rdata_even;
    assign dir_rdata = dir_rdata_even;
    assign chk_rdata = chk_rdata_even;
  end

  // ----------------------------------------------------------------------
  // Cycle 3: read registers beside the macros
  // ----------------------------------------------------------------------
  logic                     p3_valid;
  request_t                 p3_request;
  logic                     p3_malformed;
  logic [INDEX_BITS-1:0]    p3_index;
  logic                     p3_read_held;
  logic [CB_INDEX_BITS-1:0] p3_read_entry;
  logic [ENTRIES-1:0]       p3_held_mask;

  way_t                     way_read [WAYS];
  logic [REPL_BITS-1:0]     repl_read;
  logic [WORD_BITS-1:0]     dir_read [8];
  logic [63:0]              chk_read [2];
  logic [7:0]               syndrome_read [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_request <= p2_request;
    p3_malformed <= p2_malformed;
    p3_index <= p2_index;
    p3_read_held <= p2_read_held;
    p3_read_entry <= p2_read_entry;
    p3_held_mask <= p2_held_mask;
  end

  for (genvar m = 0; m < 4; m++) begin : g_tag_read
    logic read_clk;

    pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (p2_valid | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    // Bits 31:30 of every way and 127:102 of the last word hold nothing
    if (m < 3) begin : g_four
      for (genvar i = 0; i < 4; i++) begin : g_way
        way_t stored;

        always_ff @(posedge read_clk) begin
          stored <= tag_rdata[m][32*i +: WAY_BITS];
        end

        assign way_read[4*m+i] = stored;
      end
    end else begin : g_last
      way_t                 stored_12;
      way_t                 stored_13;
      logic [REPL_BITS-1:0] stored_repl;

      always_ff @(posedge read_clk) begin
        stored_12 <= tag_rdata[m][WAY_BITS-1:0];
        stored_13 <= tag_rdata[m][32 +: WAY_BITS];
        stored_repl <= tag_rdata[m][64 +: REPL_BITS];
      end

      assign way_read[12] = stored_12;
      assign way_read[13] = stored_13;
      assign repl_read = stored_repl;
    end
  end

  // Syndromes are formed from the macro outputs in the read cycle, so that
  // the compares of cycle 4 see corrected words at no cost in latency.
  for (genvar m = 0; m < 8; m++) begin : g_dir_read
    logic                 read_clk;
    logic [WORD_BITS-1:0] stored;
    logic [7:0]           stored_syndrome [2];

    pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (p2_valid | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      stored <= dir_rdata[m][WORD_BITS-1:0];
      for (int h = 0; h < 2; h++) begin
        stored_syndrome[h] <= secded_syndrome(dir_rdata[m][GROUP_BITS*h +: GROUP_BITS],
                                              chk_rdata[m / 4][8*(2*(m % 4) + h) +: 8]);
      end
    end

    assign dir_read[m] = stored;
    assign syndrome_read[2*m] = stored_syndrome[0];
    assign syndrome_read[2*m+1] = stored_syndrome[1];
  end

  for (genvar d = 0; d < 2; d++) begin : g_chk_read
    logic        read_clk;
    logic [63:0] stored;

    pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (p2_valid | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      stored <= chk_rdata[d];
    end

    assign chk_read[d] = stored;
  end

  // ----------------------------------------------------------------------
  // SECDED correction
  // ----------------------------------------------------------------------
  logic [WORD_BITS-1:0]     dir_fixed [8];
  logic [63:0]              chk_fixed [2];
  logic [15:0]              group_ce;
  logic [15:0]              group_ue;
  logic [7:0]               word_ce;

  for (genvar w = 0; w < 8; w++) begin : g_word_fix
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int GROUP = 2 * (w % 4) + h;
      logic [70:0] flip;

      assign group_ce[2*w+h] = syndrome_correctable(syndrome_read[2*w+h]);
      assign group_ue[2*w+h] = syndrome_uncorrectable(syndrome_read[2*w+h]);
      assign flip = correction_mask(syndrome_read[2*w+h]);
      assign dir_fixed[w][GROUP_BITS*h +: GROUP_BITS] = dir_read[w][GROUP_BITS*h +: GROUP_BITS] ^
                                                        flip[GROUP_BITS-1:0];
      assign chk_fixed[w / 4][8*GROUP +: 8] = chk_read[w / 4][8*GROUP +: 8] ^ flip[70:GROUP_BITS];
    end
    assign word_ce[w] = group_ce[2*w] | group_ce[2*w+1];
  end

  // ----------------------------------------------------------------------
  // Cycle 4: compares and choices
  // ----------------------------------------------------------------------
  logic [TAG_BITS-1:0]      request_tag;
  logic [WAYS-1:0]          way_hit;
  logic [WAYS-1:0]          way_valid;
  logic [WAYS-1:0]          way_first_invalid;
  logic [WAYS-1:0]          way_first_unused;
  logic [WAYS-1:0]          way_alloc;
  logic [WAYS-1:0]          way_target;
  logic [3:0]               way_target_index;
  entry_t                   entry_read [ENTRIES];
  logic [ENTRIES-1:0]       entry_hit;
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_first_invalid;
  logic [ENTRIES-1:0]       entry_eligible;
  logic [ENTRIES-1:0]       entry_first_unused;
  logic [ENTRIES-1:0]       entry_first_eligible;
  logic [ENTRIES-1:0]       entry_alloc;
  logic [ENTRIES-1:0]       entry_target;
  logic [7:0]               word_target;
  logic [2:0]               slot_target;
  logic [WORD_BITS-1:0]     dir_selected;
  logic [63:0]              chk_selected;
  logic [4*WAY_BITS-1:0]    ways_selected;

  assign request_tag = p3_request.addr[ADDR_BITS-1:14];

  // Cache ways
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = way_read[w].valid;
      way_hit[w] = way_read[w].valid & (way_read[w].tag == request_tag);
    end
    way_first_invalid = '0;
    way_first_unused = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_valid[w]) begin
        way_first_invalid = '0;
        way_first_invalid[w] = 1'b1;
      end
      if (!repl_read[w]) begin
        way_first_unused = '0;
        way_first_unused[w] = 1'b1;
      end
    end
    if (way_first_invalid != '0) begin
      way_alloc = way_first_invalid;
    end else if (way_first_unused != '0) begin
      way_alloc = way_first_unused;
    end else begin
      way_alloc = WAYS'(1);
    end
    way_target = (way_hit != '0) ? way_hit : way_alloc;
    way_target_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_target_index = way_target_index | ({4{way_target[w]}} & 4'(w));
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ways_selected[WAY_BITS*i +: WAY_BITS] = '0;
      for (int g = 0; g < 4; g++) begin
        if (4*g + i < WAYS) begin
          if (way_target_index[3:2] == 2'(g)) begin
            ways_selected[WAY_BITS*i +: WAY_BITS] = way_read[4*g+i];
          end
        end
      end
    end
  end

  // Directory entries
  // Entry 12D+3K+j is field j of word K of way D, and word index 4D+K.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_read[e] = dir_fixed[e / 3][ENTRY_BITS*(e % 3) +: ENTRY_BITS];
      entry_valid[e] = (entry_read[e].state != STATE_INVALID);
      entry_hit[e] = ((entry_read[e].state == STATE_SHARED) | (entry_read[e].state == STATE_UNIQUE)) &
                     (entry_read[e].tag == request_tag);
    end
  end

  assign entry_eligible = ~p3_held_mask;

  always_comb begin
    entry_first_invalid = '0;
    entry_first_unused = '0;
    entry_first_eligible = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        entry_first_invalid = '0;
        entry_first_invalid[e] = 1'b1;
      end
      if (entry_eligible[e] && !repl_read[WAYS+e]) begin
        entry_first_unused = '0;
        entry_first_unused[e] = 1'b1;
      end
      if (entry_eligible[e]) begin
        entry_first_eligible = '0;
        entry_first_eligible[e] = 1'b1;
      end
    end
    if (entry_first_invalid != '0) begin
      entry_alloc = entry_first_invalid;
    end else if (entry_first_unused != '0) begin
      entry_alloc = entry_first_unused;
    end else begin
      entry_alloc = entry_first_eligible;
    end
    entry_target = (entry_hit != '0) ? entry_hit : entry_alloc;
    for (int w = 0; w < 8; w++) begin
      word_target[w] = |entry_target[3*w +: 3];
    end
    for (int j = 0; j < 3; j++) begin
      slot_target[j] = 1'b0;
      for (int w = 0; w < 8; w++) begin
        slot_target[j] = slot_target[j] | entry_target[3*w+j];
      end
    end
  end

  always_comb begin
    dir_selected = '0;
    for (int w = 0; w < 8; w++) begin
      dir_selected = dir_selected | ({WORD_BITS{word_target[w]}} & dir_fixed[w]);
    end
    chk_selected = (word_target[7:4] != '0) ? chk_fixed[1] : chk_fixed[0];
  end

  // First word with a correctable group, written back in the update
  logic [7:0]               word_repair;
  logic [WORD_BITS-1:0]     dir_repair;
  logic [63:0]              chk_repair;

  always_comb begin
    word_repair = '0;
    for (int w = 7; w >= 0; w--) begin
      if (word_ce[w]) begin
        word_repair = '0;
        word_repair[w] = 1'b1;
      end
    end
    dir_repair = '0;
    for (int w = 0; w < 8; w++) begin
      dir_repair = dir_repair | ({WORD_BITS{word_repair[w]}} & dir_fixed[w]);
    end
    chk_repair = (word_repair[7:4] != '0) ? chk_fixed[1] : chk_fixed[0];
  end

  // Cycle 4 registers
  logic                     p4_valid;
  request_t                 p4_request;
  logic                     p4_malformed;
  logic [INDEX_BITS-1:0]    p4_index;
  logic                     p4_read_held;
  logic [CB_INDEX_BITS-1:0] p4_read_entry;
  logic                     p4_way_hit;
  logic [WAYS-1:0]          p4_way_target;
  logic [3:0]               p4_way_target_index;
  logic [4*WAY_BITS-1:0]    p4_ways;
  logic [2*WAY_BITS-1:0]    p4_last_ways;
  logic [REPL_BITS-1:0]     p4_repl;
  logic                     p4_entry_hit;
  logic                     p4_set_full;
  logic                     p4_none_eligible;
  logic [ENTRIES-1:0]       p4_entry_target;
  logic [7:0]               p4_word_target;
  logic [2:0]               p4_slot_target;
  logic [WORD_BITS-1:0]     p4_dir;
  logic [63:0]              p4_chk;
  logic                     p4_ce;
  logic                     p4_ue;
  logic [7:0]               p4_word_repair;
  logic [WORD_BITS-1:0]     p4_dir_repair;
  logic [63:0]              p4_chk_repair;
  logic                     p4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  pf_clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (p3_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_request <= p3_request;
    p4_malformed <= p3_malformed;
    p4_index <= p3_index;
    p4_read_held <= p3_read_held;
    p4_read_entry <= p3_read_entry;
    p4_way_hit <= (way_hit != '0);
    p4_way_target <= way_target;
    p4_way_target_index <= way_target_index;
    p4_ways <= ways_selected;
    p4_last_ways <= {way_read[13], way_read[12]};
    p4_repl <= repl_read;
    p4_entry_hit <= (entry_hit != '0);
    p4_set_full <= (entry_first_invalid == '0);
    p4_none_eligible <= (entry_first_eligible == '0);
    p4_entry_target <= entry_target;
    p4_word_target <= word_target;
    p4_slot_target <= slot_target;
    p4_dir <= dir_selected;
    p4_chk <= chk_selected;
    p4_ce <= (group_ce != '0);
    p4_ue <= (group_ue != '0);
    p4_word_repair <= word_repair;
    p4_dir_repair <= dir_repair;
    p4_chk_repair <= chk_repair;
  end

  // ----------------------------------------------------------------------
  // Cycle 5: decision
  // ----------------------------------------------------------------------
  // With broadcast configured the directory is neither used nor checked.
  logic                     ce_seen;
  logic                     ue_seen;
  logic                     broadcast;
  logic                     is_read;
  logic                     is_evict;
  logic                     wants_unique;
  logic [AGENTS-1:0]        requester;
  entry_t                   entry_old;
  entry_t                   entry_new;
  way_t                     way_old;
  way_t                     way_new;
  logic                     requester_present;
  logic                     hit_shared;
  logic                     hit_unique;
  logic                     retry_full;
  logic                     completed;
  logic                     data_read;
  logic                     data_write;
  logic                     dir_alloc;
  logic                     victim;
  logic [TAG_BITS-1:0]      p4_tag;
  decision_t                outcome;

  assign ce_seen = p4_ce & ~config_broadcast & ~p4_malformed;
  assign ue_seen = p4_ue & ~config_broadcast & ~p4_malformed;
  assign broadcast = config_broadcast | ue_seen;
  assign is_read = ~p4_malformed & ~p4_request.op[1];
  assign is_evict = ~p4_malformed & p4_request.op[1];
  assign wants_unique = p4_request.op[0];
  assign p4_tag = p4_request.addr[ADDR_BITS-1:14];
  assign requester = agent_bit(p4_request.agent);

  always_comb begin
    entry_old = '0;
    for (int j = 0; j < 3; j++) begin
      if (p4_slot_target[j]) begin
        entry_old = p4_dir[ENTRY_BITS*j +: ENTRY_BITS];
      end
    end
    way_old = p4_ways[WAY_BITS*p4_way_target_index[1:0] +: WAY_BITS];
  end

  assign requester_present = ((entry_old.presence & requester) != '0);
  assign hit_shared = p4_entry_hit & (entry_old.state == STATE_SHARED);
  assign hit_unique = p4_entry_hit & (entry_old.state == STATE_UNIQUE);

  // A read that finds every entry of a full set held waits and looks up again
  assign retry_full = is_read & ~broadcast & ~p4_entry_hit & p4_set_full & p4_none_eligible;
  assign completed = ~retry_full;
  assign dir_alloc = is_read & ~broadcast & ~p4_entry_hit;
  assign victim = dir_alloc & p4_set_full & (entry_old.presence != '0);

  always_comb begin
    outcome = '0;
    outcome.valid = p4_valid;
    outcome.completed = completed;
    outcome.request = p4_request;
    outcome.read_held = p4_read_held;
    outcome.read_entry = p4_read_entry;
    outcome.dir_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      outcome.dir_index = outcome.dir_index | ({5{p4_entry_target[e]}} & 5'(e));
    end
    entry_new = entry_old;
    data_read = 1'b0;
    data_write = 1'b0;

    if (p4_malformed) begin
      outcome.rsp_now = 1'b1;
      outcome.rsp_kind = RSP_EVICT_DONE;
      outcome.rsp_error = 1'b1;
    end else if (is_evict) begin
      outcome.rsp_now = 1'b1;
      outcome.rsp_kind = RSP_EVICT_DONE;
      outcome.rsp_error = ue_seen;
      data_write = p4_request.op[0];
      if (!broadcast && p4_entry_hit && requester_present) begin
        entry_new.presence = entry_old.presence & ~requester;
        if ((entry_old.presence & ~requester) == '0) begin
          entry_new.state = STATE_INVALID;
        end
      end
    end else if (broadcast) begin
      outcome.rsp_deferred = 1'b1;
      outcome.rsp_kind = wants_unique ? RSP_GRANT_UNIQUE : RSP_GRANT_SHARED;
      outcome.rsp_error = ue_seen;
      outcome.probe_valid = 1'b1;
      outcome.probe_kind = wants_unique ? PROBE_INVALIDATE : PROBE_DOWNGRADE;
      outcome.probe_bcast = 1'b1;
      outcome.probe_targets = ~requester;
      data_read = 1'b1;
    end else if (!p4_entry_hit) begin
      outcome.rsp_now = 1'b1;
      outcome.rsp_kind = wants_unique ? RSP_GRANT_UNIQUE : RSP_GRANT_SHARED;
      outcome.dir_valid = 1'b1;
      entry_new.tag = p4_tag;
      entry_new.state = wants_unique ? STATE_UNIQUE : STATE_SHARED;
      entry_new.presence = requester;
      data_read = 1'b1;
      // A full set evicts its chosen entry and invalidates the holders
      outcome.victim_valid = victim;
      outcome.victim_tag = entry_old.tag;
      outcome.probe_valid = victim;
      outcome.probe_kind = PROBE_INVALIDATE;
      outcome.probe_targets = entry_old.presence;
    end else if (hit_unique && requester_present) begin
      outcome.rsp_now = 1'b1;
      outcome.rsp_kind = RSP_GRANT_UNIQUE;
      outcome.dir_valid = 1'b1;
      data_read = 1'b1;
    end else if (!wants_unique) begin
      outcome.rsp_kind = RSP_GRANT_SHARED;
      outcome.dir_valid = 1'b1;
      entry_new.state = STATE_SHARED;
      entry_new.presence = entry_old.presence | requester;
      if (hit_unique) begin
        outcome.rsp_deferred = 1'b1;
        outcome.probe_valid = 1'b1;
        outcome.probe_kind = PROBE_DOWNGRADE;
        outcome.probe_targets = entry_old.presence;
      end else begin
        outcome.rsp_now = 1'b1;
        data_read = 1'b1;
      end
    end else begin
      outcome.rsp_kind = RSP_GRANT_UNIQUE;
      outcome.dir_valid = 1'b1;
      entry_new.state = STATE_UNIQUE;
      entry_new.presence = requester;
      outcome.probe_kind = PROBE_INVALIDATE;
      outcome.probe_targets = entry_old.presence & ~requester;
      outcome.probe_valid = ((entry_old.presence & ~requester) != '0);
      outcome.rsp_deferred = outcome.probe_valid;
      outcome.rsp_now = ~outcome.probe_valid;
      data_read = hit_shared;
    end

    // Data bank
    outcome.cmd_valid = data_read | data_write;
    outcome.cmd_way = p4_way_target_index;
    outcome.cmd_victim = ~p4_way_hit & way_old.valid & way_old.dirty;
    outcome.cmd_victim_tag = way_old.tag;
    if (p4_way_hit) begin
      outcome.cmd_op = data_read ? CMD_READ : CMD_WRITE;
    end else begin
      outcome.cmd_op = data_read ? CMD_FILL : CMD_WRITE_ALLOC;
    end
    way_new = way_old;
    if (data_write) begin
      way_new.dirty = 1'b1;
    end
    if (outcome.cmd_valid && !p4_way_hit) begin
      way_new.valid = 1'b1;
      way_new.tag = p4_tag;
      way_new.dirty = data_write;
    end

    // Nothing leaves a lookup that is to be repeated
    if (!completed) begin
      outcome.rsp_now = 1'b0;
      outcome.rsp_deferred = 1'b0;
      outcome.probe_valid = 1'b0;
      outcome.victim_valid = 1'b0;
      outcome.cmd_valid = 1'b0;
    end
  end

  // Replacement state
  logic [WAYS-1:0]          way_mark;
  logic [ENTRIES-1:0]       entry_mark;
  logic [WAYS-1:0]          way_used;
  logic [ENTRIES-1:0]       entry_used;
  logic [REPL_BITS-1:0]     repl_new;

  assign way_mark = p4_way_target & {WAYS{p4_way_hit | (outcome.cmd_valid & ~p4_malformed)}};
  assign entry_mark = p4_entry_target & {ENTRIES{~p4_malformed & ~broadcast & (p4_entry_hit | dir_alloc)}};
  assign way_used = p4_repl[WAYS-1:0] | way_mark;
  assign entry_used = p4_repl[REPL_BITS-1:WAYS] | entry_mark;
  assign repl_new = {(&entry_used) ? entry_mark : entry_used,
                     (&way_used) ? way_mark : way_used};

  // New words
  logic                     write_any;
  logic                     way_changed;
  logic                     entry_changed;
  logic [4*WAY_BITS-1:0]    ways_new;
  logic [WORD_BITS-1:0]     dir_new;
  logic [63:0]              chk_new;
  logic [3:0]               tag_write;
  logic [7:0]               dir_write;
  logic [1:0]               chk_write;

  assign write_any = p4_valid & completed & ~p4_malformed;
  assign way_changed = (way_new != way_old);
  assign entry_changed = ~broadcast & (entry_new != entry_old);

  always_comb begin
    ways_new = p4_ways;
    ways_new[WAY_BITS*p4_way_target_index[1:0] +: WAY_BITS] = way_new;
    dir_new = p4_dir;
    for (int j = 0; j < 3; j++) begin
      if (p4_slot_target[j]) begin
        dir_new[ENTRY_BITS*j +: ENTRY_BITS] = entry_new;
      end
    end
    chk_new = p4_chk;
    for (int k = 0; k < 4; k++) begin
      if (p4_word_target[k] | p4_word_target[4+k]) begin
        chk_new[16*k +: 8] = secded_code(dir_new[GROUP_BITS-1:0]);
        chk_new[16*k+8 +: 8] = secded_code(dir_new[WORD_BITS-1:GROUP_BITS]);
      end
    end
  end

  // The replacement word is rewritten by every lookup. A word with an
  // uncorrectable group is never rewritten.
  always_comb begin
    tag_write = '0;
    tag_write[3] = write_any;
    if (way_changed && p4_way_target_index[3:2] != 2'd3) begin
      tag_write[p4_way_target_index[3:2]] = write_any;
    end
    dir_write = {8{write_any & ~broadcast}} & ((p4_word_target & {8{entry_changed}}) |
                                               ({8{ce_seen}} & p4_word_repair));
    chk_write[0] = |dir_write[3:0];
    chk_write[1] = |dir_write[7:4];
  end

  // ----------------------------------------------------------------------
  // Cycle 5 registers
  // ----------------------------------------------------------------------
  logic                     p5_clk;
  logic                     decision_valid;
  logic [$bits(decision_t)-2:0] decision_rest;
  logic [4*WAY_BITS-1:0]    upd_ways;
  logic [2*WAY_BITS-1:0]    upd_last_ways;
  logic [REPL_BITS-1:0]     upd_repl;
  logic [7:0]               upd_dir_target;
  logic [WORD_BITS-1:0]     upd_dir;
  logic [63:0]              upd_chk;
  logic [WORD_BITS-1:0]     upd_dir_repair;
  logic [63:0]              upd_chk_repair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_tag_we <= '0;
      upd_dir_we <= '0;
      upd_chk_we <= '0;
      decision_valid <= 1'b0;
      status_ce <= 1'b0;
      status_ue <= 1'b0;
    end else begin
      upd_valid <= write_any;
      upd_tag_we <= tag_write;
      upd_dir_we <= dir_write;
      upd_chk_we <= chk_write;
      decision_valid <= outcome.valid;
      status_ce <= p4_valid & ce_seen;
      status_ue <= p4_valid & ue_seen & completed;
    end
  end

  always_ff @(posedge clk) begin
    decision_rest <= outcome[$bits(decision_t)-2:0];
  end

  assign decision = {decision_valid, decision_rest};

  pf_clock_gate u_p5_gate (
    .clk         (clk),
    .enable      (write_any | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (p5_clk)
  );

  always_ff @(posedge p5_clk) begin
    upd_word <= p4_request.addr[13:6];
    upd_odd <= p4_request.addr[5];
    upd_ways <= ways_new;
    upd_last_ways <= (p4_way_target_index[3:2] == 2'd3) ? ways_new[2*WAY_BITS-1:0] : p4_last_ways;
    upd_repl <= repl_new;
    upd_dir_target <= p4_word_target;
    upd_dir <= dir_new;
    upd_chk <= chk_new;
    upd_dir_repair <= p4_dir_repair;
    upd_chk_repair <= p4_chk_repair;
  end

  // ----------------------------------------------------------------------
  // Cycle 6: update write data
  // ----------------------------------------------------------------------
  // A repaired word that is not the target is written from its corrected
  // copy. The target's check word already holds the corrected codes of its
  // way.
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      for (int i = 0; i < 4; i++) begin
        tag_wdata[m][32*i +: 32] = clearing ? 32'd0 : {2'b00, upd_ways[WAY_BITS*i +: WAY_BITS]};
      end
    end
    tag_wdata[3] = clearing ? 128'd0 :
                   {26'd0, upd_repl, 2'b00, upd_last_ways[WAY_BITS +: WAY_BITS], 2'b00, upd_last_ways[WAY_BITS-1:0]};
    for (int m = 0; m < 8; m++) begin
      dir_wdata[m] = clearing          ? 128'd0 :
                     upd_dir_target[m] ? {2'b00, upd_dir} :
                                         {2'b00, upd_dir_repair};
    end
    for (int d = 0; d < 2; d++) begin
      chk_wdata[d] = clearing                         ? 64'd0 :
                     (upd_dir_target[4*d +: 4] != '0) ? upd_chk :
                                                        upd_chk_repair;
    end
  end

  // ----------------------------------------------------------------------
  // Queue feedback
  // ----------------------------------------------------------------------
  assign finish_valid = p4_valid;
  assign finish_index = p4_index;
  assign finish_retry = ~completed;

endmodule
