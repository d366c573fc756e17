// ----------------------------------------------------------------------
// pf_lookup_bank.sv    Lookup banks: macros, compares, decisions
// ----------------------------------------------------------------------

module pf_lookup_bank
  import pf_slice_pkg::*;
#(
  parameter int PIPELINES  = 1,
  parameter int INDEX_BITS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 config_broadcast,
  input  logic                                 clearing,
  input  logic [7:0]                           clear_word,

  // Issue
  input  logic [PIPELINES-1:0]                 issue_valid,
  input  request_t                             issue_request,
  input  logic                                 issue_malformed,
  input  logic [INDEX_BITS-1:0]                issue_index,
  output logic [PIPELINES-1:0]                 slot_free,

  // Hold check in the read cycle
  output logic [PIPELINES-1:0]                 check_valid,
  output request_t [PIPELINES-1:0]             check_request,
  output logic [PIPELINES-1:0]                 check_read,
  output logic [PIPELINES-1:0]                 check_exempt,
  output logic [PIPELINES-1:0][INDEX_BITS-1:0] check_index,
  input  logic                                 check_kill,
  input  logic [CB_INDEX_BITS-1:0]             check_entry,
  input  logic [ENTRIES-1:0]                   check_held_mask,

  // Outcome
  output logic [PIPELINES-1:0]                 finish_valid,
  output logic [PIPELINES-1:0][INDEX_BITS-1:0] finish_index,
  output logic [PIPELINES-1:0]                 finish_retry,
  output decision_t [PIPELINES-1:0]            decision,
  output logic [PIPELINES-1:0]                 status_ce,
  output logic [PIPELINES-1:0]                 status_ue
);

  // ----------------------------------------------------------------------
  // Macro ports
  // ----------------------------------------------------------------------
  // Set bit 0 picks the half of the macros (h0 or h1) and set bits 8:1 the
  // word. One pipeline serves both halves, or with two lookup banks each
  // half has a pipeline of its own.
  logic [7:0]   pipe_addr [PIPELINES];
  logic         pipe_odd [PIPELINES];
  logic [3:0]   pipe_tag_ce [PIPELINES];
  logic [3:0]   pipe_tag_we [PIPELINES];
  logic [127:0] pipe_tag_wdata [PIPELINES][4];
  logic [7:0]   pipe_dir_ce [PIPELINES];
  logic [7:0]   pipe_dir_we [PIPELINES];
  logic [127:0] pipe_dir_wdata [PIPELINES][8];
  logic [1:0]   pipe_chk_ce [PIPELINES];
  logic [1:0]   pipe_chk_we [PIPELINES];
  logic [63:0]  pipe_chk_wdata [PIPELINES][2];

  logic [7:0]   half_addr [2];
  logic [3:0]   half_tag_ce [2];
  logic [3:0]   half_tag_we [2];
  logic [127:0] half_tag_wdata [2][4];
  logic [127:0] half_tag_rdata [2][4];
  logic [7:0]   half_dir_ce [2];
  logic [7:0]   half_dir_we [2];
  logic [127:0] half_dir_wdata [2][8];
  logic [127:0] half_dir_rdata [2][8];
  logic [1:0]   half_chk_ce [2];
  logic [1:0]   half_chk_we [2];
  logic [63:0]  half_chk_wdata [2][2];
  logic [63:0]  half_chk_rdata [2][2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    localparam int OWNER = (PIPELINES == 2) ? h : 0;
    logic selected;

    assign selected = (PIPELINES == 2) | clearing | (pipe_odd[OWNER] == 1'(h));
    assign half_addr[h] = pipe_addr[OWNER];
    assign half_tag_ce[h] = pipe_tag_ce[OWNER] & {4{selected}};
    assign half_tag_we[h] = pipe_tag_we[OWNER];
    assign half_tag_wdata[h] = pipe_tag_wdata[OWNER];
    assign half_dir_ce[h] = pipe_dir_ce[OWNER] & {8{selected}};
    assign half_dir_we[h] = pipe_dir_we[OWNER];
    assign half_dir_wdata[h] = pipe_dir_wdata[OWNER];
    assign half_chk_ce[h] = pipe_chk_ce[OWNER] & {2{selected}};
    assign half_chk_we[h] = pipe_chk_we[OWNER];
    assign half_chk_wdata[h] = pipe_chk_wdata[OWNER];
  end

  // ----------------------------------------------------------------------
  // Macros, set bit 0 = 0
  // ----------------------------------------------------------------------
  pf_sram_256x128 u_tag_ram_0_h0 (.clk(clk), .ce(half_tag_ce[0][0]), .we(half_tag_we[0][0]), .addr(half_addr[0]), .wdata(half_tag_wdata[0][0]), .rdata(half_tag_rdata[0][0]));
  pf_sram_256x128 u_tag_ram_1_h0 (.clk(clk), .ce(half_tag_ce[0][1]), .we(half_tag_we[0][1]), .addr(half_addr[0]), .wdata(half_tag_wdata[0][1]), .rdata(half_tag_rdata[0][1]));
  pf_sram_256x128 u_tag_ram_2_h0 (.clk(clk), .ce(half_tag_ce[0][2]), .we(half_tag_we[0][2]), .addr(half_addr[0]), .wdata(half_tag_wdata[0][2]), .rdata(half_tag_rdata[0][2]));
  pf_sram_256x128 u_tag_ram_3_h0 (.clk(clk), .ce(half_tag_ce[0][3]), .we(half_tag_we[0][3]), .addr(half_addr[0]), .wdata(half_tag_wdata[0][3]), .rdata(half_tag_rdata[0][3]));
  pf_sram_256x128 u_dir_ram_0_0_h0 (.clk(clk), .ce(half_dir_ce[0][0]), .we(half_dir_we[0][0]), .addr(half_addr[0]), .wdata(half_dir_wdata[0][0]), .rdata(half_dir_rdata[0][0]));
  pf_sram_256x128 u_dir_ram_0_1_h0 (.clk(clk), .ce(half_dir_ce[0][1]), .we(half_dir_we[0][1]), .addr(half_addr[0]), .wdata(half_dir_wdata[0][1]), .rdata(half_dir_rdata[0][1]));
  pf_sram_256x128 u_dir_ram_0_2_h0 (.clk(clk), .ce(half_dir_ce[0][2]), .we(half_dir_we[0][2]), .addr(half_addr[0]), .wdata(half_dir_wdata[0][2]), .rdata(half_dir_rdata[0][2]));
  pf_sram_256x128 u_dir_ram_0_3_h0 (.clk(clk), .ce(half_dir_ce[0][3]), .we(half_dir_we[0][3]), .addr(half_addr[0]), .wdata(half_dir_wdata[0][3]), .rdata(half_dir_rdata[0][3]));
  pf_sram_256x128 u_dir_ram_1_0_h0 (.clk(clk), .ce(half_dir_ce[0][4]), .we(half_dir_we[0][4]), .addr(half_addr[0]), .wdata(half_dir_wdata[0][4]), .rdata(half_dir_rdata[0][4]));
  pf_sram_256x128 u_dir_ram_1_1_h0 (.clk(clk), .ce(half_dir_ce[0][5]), .we(half_dir_we[0][5]), .addr(half_addr[0]), .wdata(half_dir_wdata[0][5]), .rdata(half_dir_rdata[0][5]));
  pf_sram_256x128 u_dir_ram_1_2_h0 (.clk(clk), .ce(half_dir_ce[0][6]), .we(half_dir_we[0][6]), .addr(half_addr[0]), .wdata(half_dir_wdata[0][6]), .rdata(half_dir_rdata[0][6]));
  pf_sram_256x128 u_dir_ram_1_3_h0 (.clk(clk), .ce(half_dir_ce[0][7]), .we(half_dir_we[0][7]), .addr(half_addr[0]), .wdata(half_dir_wdata[0][7]), .rdata(half_dir_rdata[0][7]));
  pf_sram_256x64  u_dir_chk_0_h0 (.clk(clk), .ce(half_chk_ce[0][0]), .we(half_chk_we[0][0]), .addr(half_addr[0]), .wdata(half_chk_wdata[0][0]), .rdata(half_chk_rdata[0][0]));
  pf_sram_256x64  u_dir_chk_1_h0 (.clk(clk), .ce(half_chk_ce[0][1]), .we(half_chk_we[0][1]), .addr(half_addr[0]), .wdata(half_chk_wdata[0][1]), .rdata(half_chk_rdata[0][1]));

  // ----------------------------------------------------------------------
  // Macros, set bit 0 = 1
  // ----------------------------------------------------------------------
  pf_sram_256x128 u_tag_ram_0_h1 (.clk(clk), .ce(half_tag_ce[1][0]), .we(half_tag_we[1][0]), .addr(half_addr[1]), .wdata(half_tag_wdata[1][0]), .rdata(half_tag_rdata[1][0]));
  pf_sram_256x128 u_tag_ram_1_h1 (.clk(clk), .ce(half_tag_ce[1][1]), .we(half_tag_we[1][1]), .addr(half_addr[1]), .wdata(half_tag_wdata[1][1]), .rdata(half_tag_rdata[1][1]));
  pf_sram_256x128 u_tag_ram_2_h1 (.clk(clk), .ce(half_tag_ce[1][2]), .we(half_tag_we[1][2]), .addr(half_addr[1]), .wdata(half_tag_wdata[1][2]), .rdata(half_tag_rdata[1][2]));
  pf_sram_256x128 u_tag_ram_3_h1 (.clk(clk), .ce(half_tag_ce[1][3]), .we(half_tag_we[1][3]), .addr(half_addr[1]), .wdata(half_tag_wdata[1][3]), .rdata(half_tag_rdata[1][3]));
  pf_sram_256x128 u_dir_ram_0_0_h1 (.clk(clk), .ce(half_dir_ce[1][0]), .we(half_dir_we[1][0]), .addr(half_addr[1]), .wdata(half_dir_wdata[1][0]), .rdata(half_dir_rdata[1][0]));
  pf_sram_256x128 u_dir_ram_0_1_h1 (.clk(clk), .ce(half_dir_ce[1][1]), .we(half_dir_we[1][1]), .addr(half_addr[1]), .wdata(half_dir_wdata[1][1]), .rdata(half_dir_rdata[1][1]));
  pf_sram_256x128 u_dir_ram_0_2_h1 (.clk(clk), .ce(half_dir_ce[1][2]), .we(half_dir_we[1][2]), .addr(half_addr[1]), .wdata(half_dir_wdata[1][2]), .rdata(half_dir_rdata[1][2]));
  pf_sram_256x128 u_dir_ram_0_3_h1 (.clk(clk), .ce(half_dir_ce[1][3]), .we(half_dir_we[1][3]), .addr(half_addr[1]), .wdata(half_dir_wdata[1][3]), .rdata(half_dir_rdata[1][3]));
  pf_sram_256x128 u_dir_ram_1_0_h1 (.clk(clk), .ce(half_dir_ce[1][4]), .we(half_dir_we[1][4]), .addr(half_addr[1]), .wdata(half_dir_wdata[1][4]), .rdata(half_dir_rdata[1][4]));
  pf_sram_256x128 u_dir_ram_1_1_h1 (.clk(clk), .ce(half_dir_ce[1][5]), .we(half_dir_we[1][5]), .addr(half_addr[1]), .wdata(half_dir_wdata[1][5]), .rdata(half_dir_rdata[1][5]));
  pf_sram_256x128 u_dir_ram_1_2_h1 (.clk(clk), .ce(half_dir_ce[1][6]), .we(half_dir_we[1][6]), .addr(half_addr[1]), .wdata(half_dir_wdata[1][6]), .rdata(half_dir_rdata[1][6]));
  pf_sram_256x128 u_dir_ram_1_3_h1 (.clk(clk), .ce(half_dir_ce[1][7]), .we(half_dir_we[1][7]), .addr(half_addr[1]), .wdata(half_dir_wdata[1][7]), .rdata(half_dir_rdata[1][7]));
  pf_sram_256x64  u_dir_chk_0_h1 (.clk(clk), .ce(half_chk_ce[1][0]), .we(half_chk_we[1][0]), .addr(half_addr[1]), .wdata(half_chk_wdata[1][0]), .rdata(half_chk_rdata[1][0]));
  pf_sram_256x64  u_dir_chk_1_h1 (.clk(clk), .ce(half_chk_ce[1][1]), .we(half_chk_we[1][1]), .addr(half_addr[1]), .wdata(half_chk_wdata[1][1]), .rdata(half_chk_rdata[1][1]));

  // ----------------------------------------------------------------------
  // Decision pipelines
  // ----------------------------------------------------------------------
  for (genvar p = 0; p < PIPELINES; p++) begin : g_pipeline

    // ------------------------------------------------------------------
    // Slot reservations
    // ------------------------------------------------------------------
    // busy[k] marks the macro slot k cycles ahead as taken by an update.
    // A lookup issued now reads in the next cycle and writes four cycles
    // after its read.
    logic [4:1]            busy;
    logic [4:1]            busy_next;

    logic                  p1_valid;
    request_t              p1_request;
    logic                  p1_malformed;
    logic [INDEX_BITS-1:0] p1_index;
    logic                  kill;

    assign slot_free[p] = ~busy[1];
    assign kill = p1_valid & check_kill;

    // A stopped lookup gives back its update slot
    assign busy_next[4] = issue_valid[p];
    assign busy_next[3] = busy[4] & ~kill;
    assign busy_next[2] = busy[3];
    assign busy_next[1] = busy[2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= '0;
      end else begin
        busy <= busy_next;
      end
    end

    // ------------------------------------------------------------------
    // Cycle 1: request selected
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p1_valid <= 1'b0;
      end else begin
        p1_valid <= issue_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      if (issue_valid[p]) begin
        p1_request <= issue_request;
        p1_malformed <= issue_malformed;
        p1_index <= issue_index;
      end
    end

    assign check_valid[p] = p1_valid;
    assign check_request[p] = p1_request;
    assign check_read[p] = ~p1_request.op[1];
    assign check_exempt[p] = p1_malformed;
    assign check_index[p] = p1_index;

    // ------------------------------------------------------------------
    // Cycle 2: macro read and hold check
    // ------------------------------------------------------------------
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

    // Clearing, then updates in their reserved slots, then lookups
    logic                     upd_valid;
    logic [7:0]               upd_word;
    logic                     upd_odd;
    logic [3:0]               upd_tag_we;
    logic [7:0]               upd_dir_we;
    logic [1:0]               upd_chk_we;

    assign pipe_addr[p] = clearing  ? clear_word :
                          upd_valid ? upd_word :
                                      p1_request.addr[13:6];
    assign pipe_odd[p] = upd_valid ? upd_odd : p1_request.addr[5];
    assign pipe_tag_ce[p] = clearing  ? 4'hf :
                            upd_valid ? upd_tag_we :
                                        {4{p1_valid}};
    assign pipe_tag_we[p] = clearing  ? 4'hf :
                            upd_valid ? upd_tag_we :
                                        4'h0;
    assign pipe_dir_ce[p] = clearing  ? 8'hff :
                            upd_valid ? upd_dir_we :
                                        {8{p1_valid}};
    assign pipe_dir_we[p] = clearing  ? 8'hff :
                            upd_valid ? upd_dir_we :
                                        8'h00;
    assign pipe_chk_ce[p] = clearing  ? 2'b11 :
                            upd_valid ? upd_chk_we :
                                        {2{p1_valid}};
    assign pipe_chk_we[p] = clearing  ? 2'b11 :
                            upd_valid ? upd_chk_we :
                                        2'b00;

    // Read data of the half that the lookup reads
    logic         read_odd;
    logic [127:0] tag_rdata [4];
    logic [127:0] dir_rdata [8];
    logic [63:0]  chk_rdata [2];

    assign read_odd = (PIPELINES == 2) ? 1'(p) : p2_request.addr[5];

    for (genvar m = 0; m < 4; m++) begin : g_tag_select
      assign tag_rdata[m] = read_odd ? half_tag_rdata[1][m] : half_tag_rdata[0][m];
    end
    for (genvar m = 0; m < 8; m++) begin : g_dir_select
      assign dir_rdata[m] = read_odd ? half_dir_rdata[1][m] : half_dir_rdata[0][m];
    end
    for (genvar m = 0; m < 2; m++) begin : g_chk_select
      assign chk_rdata[m] = read_odd ? half_chk_rdata[1][m] : half_chk_rdata[0][m];
    end

    // ------------------------------------------------------------------
    // Cycle 3: read registers beside the macros
    // ------------------------------------------------------------------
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
      logic [7:0]           stored_syndrome_0;
      logic [7:0]           stored_syndrome_1;

      pf_clock_gate u_gate (
        .clk         (clk),
        .enable      (p2_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      always_ff @(posedge read_clk) begin
        stored <= dir_rdata[m][WORD_BITS-1:0];
        stored_syndrome_0 <= secded_syndrome(dir_rdata[m][GROUP_BITS-1:0],
                                             chk_rdata[m / 4][16*(m % 4) +: 8]);
        stored_syndrome_1 <= secded_syndrome(dir_rdata[m][WORD_BITS-1:GROUP_BITS],
                                             chk_rdata[m / 4][16*(m % 4) + 8 +: 8]);
      end

      assign dir_read[m] = stored;
      assign syndrome_read[2*m] = stored_syndrome_0;
      assign syndrome_read[2*m+1] = stored_syndrome_1;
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

    // ------------------------------------------------------------------
    // SECDED correction
    // ------------------------------------------------------------------
    logic [WORD_BITS-1:0]     dir_fixed [8];
    logic [15:0]              code_fixed [8];
    logic [63:0]              chk_fixed [2];
    logic [15:0]              group_ce;
    logic [15:0]              group_ue;
    logic [7:0]               word_ce;

    for (genvar w = 0; w < 8; w++) begin : g_word_fix
      for (genvar h = 0; h < 2; h++) begin : g_group
        logic [70:0] flip;

        assign group_ce[2*w+h] = syndrome_correctable(syndrome_read[2*w+h]);
        assign group_ue[2*w+h] = syndrome_uncorrectable(syndrome_read[2*w+h]);
        assign flip = correction_mask(syndrome_read[2*w+h]);
        assign dir_fixed[w][GROUP_BITS*h +: GROUP_BITS] = dir_read[w][GROUP_BITS*h +: GROUP_BITS] ^
                                                          flip[GROUP_BITS-1:0];
        assign code_fixed[w][8*h +: 8] = chk_read[w / 4][16*(w % 4) + 8*h +: 8] ^ flip[70:GROUP_BITS];
      end
      assign word_ce[w] = group_ce[2*w] | group_ce[2*w+1];
    end

    assign chk_fixed[0] = {code_fixed[3], code_fixed[2], code_fixed[1], code_fixed[0]};
    assign chk_fixed[1] = {code_fixed[7], code_fixed[6], code_fixed[5], code_fixed[4]};

    // ------------------------------------------------------------------
    // Cycle 4: compares and choices
    // ------------------------------------------------------------------
    logic [TAG_BITS-1:0]      request_tag;
    logic [WAYS-1:0]          way_hit;
    logic [WAYS-1:0]          way_valid;
    logic [WAYS-1:0]          way_invalid;
    logic [WAYS-1:0]          way_unused;
    logic [WAYS-1:0]          way_first_invalid;
    logic [WAYS-1:0]          way_first_unused;
    logic [WAYS-1:0]          way_alloc;
    logic [WAYS-1:0]          way_target;
    logic [3:0]               way_target_index;
    entry_t                   entry_read [ENTRIES];
    logic [ENTRIES-1:0]       entry_hit;
    logic [ENTRIES-1:0]       entry_valid;
    logic [ENTRIES-1:0]       entry_invalid;
    logic [ENTRIES-1:0]       entry_eligible;
    logic [ENTRIES-1:0]       entry_unused;
    logic [ENTRIES-1:0]       entry_first_invalid;
    logic [ENTRIES-1:0]       entry_first_unused;
    logic [ENTRIES-1:0]       entry_first_eligible;
    logic [ENTRIES-1:0]       entry_alloc;
    logic [ENTRIES-1:0]       entry_target;
    logic [7:0]               word_target;
    logic [2:0]               slot_target;
    logic [WORD_BITS-1:0]     dir_selected;
    logic [63:0]              chk_selected;

    assign request_tag = p3_request.addr[ADDR_BITS-1:14];

    // Cache ways: the first invalid way, else the first not recently used,
    // else way 0
    for (genvar w = 0; w < WAYS; w++) begin : g_way_compare
      assign way_valid[w] = way_read[w].valid;
      assign way_hit[w] = way_read[w].valid & (way_read[w].tag == request_tag);
      assign way_unused[w] = ~repl_read[w];
    end

    assign way_invalid = ~way_valid;
    assign way_first_invalid = WAYS'(first_one(64'(way_invalid)));
    assign way_first_unused = WAYS'(first_one(64'(way_unused)));
    assign way_alloc = (way_first_invalid != '0) ? way_first_invalid :
                       (way_first_unused != '0)  ? way_first_unused :
                                                   WAYS'(1);
    assign way_target = (way_hit != '0) ? way_hit : way_alloc;
    assign way_target_index = 4'(one_hot_index(64'(way_target)));

    // Directory entries. Entry 12D+3K+j is field j of word K of way D, in
    // word 4D+K.
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_compare
      assign entry_read[e] = dir_fixed[e / 3][ENTRY_BITS*(e % 3) +: ENTRY_BITS];
      assign entry_valid[e] = (entry_read[e].state != STATE_INVALID);
      assign entry_hit[e] = ((entry_read[e].state == STATE_SHARED) | (entry_read[e].state == STATE_UNIQUE)) &
                            (entry_read[e].tag == request_tag);
      assign entry_unused[e] = ~repl_read[WAYS+e] & ~p3_held_mask[e];
    end

    assign entry_eligible = ~p3_held_mask;
    assign entry_invalid = ~entry_valid;
    assign entry_first_invalid = ENTRIES'(first_one(64'(entry_invalid)));
    assign entry_first_unused = ENTRIES'(first_one(64'(entry_unused)));
    assign entry_first_eligible = ENTRIES'(first_one(64'(entry_eligible)));
    assign entry_alloc = (entry_first_invalid != '0) ? entry_first_invalid :
                         (entry_first_unused != '0)  ? entry_first_unused :
                                                       entry_first_eligible;
    assign entry_target = (entry_hit != '0) ? entry_hit : entry_alloc;

    for (genvar w = 0; w < 8; w++) begin : g_word_target
      assign word_target[w] = |entry_target[3*w +: 3];
    end

    for (genvar j = 0; j < 3; j++) begin : g_slot_target
      logic [7:0] column;

      for (genvar w = 0; w < 8; w++) begin : g_word
        assign column[w] = entry_target[3*w+j];
      end
      assign slot_target[j] = |column;
    end

    always_comb begin
      dir_selected = '0;
      for (int w = 0; w < 8; w++) begin
        dir_selected = dir_selected | ({WORD_BITS{word_target[w]}} & dir_fixed[w]);
      end
    end

    assign chk_selected = (word_target[7:4] != '0) ? chk_fixed[1] : chk_fixed[0];

    // First word with a correctable group, written back in the update
    logic [7:0]               word_repair;
    logic [WORD_BITS-1:0]     dir_repair;
    logic [63:0]              chk_repair;

    assign word_repair = 8'(first_one(64'(word_ce)));

    always_comb begin
      dir_repair = '0;
      for (int w = 0; w < 8; w++) begin
        dir_repair = dir_repair | ({WORD_BITS{word_repair[w]}} & dir_fixed[w]);
      end
    end

    assign chk_repair = (word_repair[7:4] != '0) ? chk_fixed[1] : chk_fixed[0];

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
    way_t                     p4_way [WAYS];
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
    logic                     p4_dir_used;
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
      p4_way <= way_read;
      p4_repl <= repl_read;
      p4_entry_hit <= (entry_hit != '0);
      p4_set_full <= (entry_first_invalid == '0);
      p4_none_eligible <= (entry_first_eligible == '0);
      p4_entry_target <= entry_target;
      p4_word_target <= word_target;
      p4_slot_target <= slot_target;
      p4_dir <= dir_selected;
      p4_chk <= chk_selected;
      // Errors and the use of the directory are settled here, ahead of the
      // decision
      p4_ce <= (group_ce != '0) & ~p3_malformed;
      p4_ue <= (group_ue != '0) & ~p3_malformed;
      p4_dir_used <= (group_ue == '0) & ~p3_malformed & ~p3_request.op[1];
      p4_word_repair <= word_repair;
      p4_dir_repair <= dir_repair;
      p4_chk_repair <= chk_repair;
    end

    // ------------------------------------------------------------------
    // Cycle 5: decision
    // ------------------------------------------------------------------
    // An uncorrectable word leaves the set's directory unusable for the
    // request. With broadcast configured the directory is used as usual and
    // only a read's own probes change.
    logic                     is_read;
    logic                     is_evict;
    logic                     wants_unique;
    logic [TAG_BITS-1:0]      p4_tag;
    logic [AGENTS-1:0]        requester;
    entry_t                   entry_old;
    way_t                     way_old;
    logic                     requester_present;
    logic [AGENTS-1:0]        others;
    logic                     hit_shared;
    logic                     hit_unique;
    logic                     owned_by_requester;
    logic                     retry_full;
    logic                     completed;
    logic                     dir_alloc;
    logic                     victim;
    logic                     victim_owned;
    logic [3:0]               owner;

    assign is_read = ~p4_malformed & ~p4_request.op[1];
    assign is_evict = ~p4_malformed & p4_request.op[1];
    assign wants_unique = p4_request.op[0];
    assign p4_tag = p4_request.addr[ADDR_BITS-1:14];
    assign requester = agent_bit(p4_request.agent);

    always_comb begin
      entry_old = '0;
      for (int j = 0; j < 3; j++) begin
        entry_old = entry_old | ({ENTRY_BITS{p4_slot_target[j]}} & p4_dir[ENTRY_BITS*j +: ENTRY_BITS]);
      end
    end

    always_comb begin
      way_old = '0;
      for (int w = 0; w < WAYS; w++) begin
        way_old = way_old | ({WAY_BITS{p4_way_target[w]}} & p4_way[w]);
      end
    end

    assign requester_present = ((entry_old.presence & requester) != '0);
    assign others = entry_old.presence & ~requester;
    assign hit_shared = p4_entry_hit & (entry_old.state == STATE_SHARED);
    assign hit_unique = p4_entry_hit & (entry_old.state == STATE_UNIQUE);
    assign owned_by_requester = hit_unique & requester_present;
    assign owner = agent_number(entry_old.presence);

    // A read that finds every entry of a full set held waits and looks up again
    assign retry_full = p4_dir_used & ~p4_entry_hit & p4_set_full & p4_none_eligible;
    assign completed = ~retry_full;
    assign dir_alloc = p4_dir_used & ~p4_entry_hit;
    assign victim = dir_alloc & p4_set_full & (entry_old.presence != '0);
    assign victim_owned = victim & (entry_old.state == STATE_UNIQUE);

    // Outcome by case of the request and the hit entry
    logic                     case_miss;
    logic                     case_keep;
    logic                     case_share;
    logic                     case_downgrade;
    logic                     case_take;
    logic                     case_steal;
    logic                     case_evict_present;

    assign case_miss = dir_alloc;
    assign case_keep = p4_dir_used & owned_by_requester;
    assign case_share = p4_dir_used & ~wants_unique & hit_shared;
    assign case_downgrade = p4_dir_used & ~wants_unique & hit_unique & ~requester_present;
    assign case_take = p4_dir_used & wants_unique & hit_shared;
    assign case_steal = p4_dir_used & wants_unique & hit_unique & ~requester_present;
    assign case_evict_present = is_evict & ~p4_ue & p4_entry_hit & requester_present;

    // Responses and the request's own probes. A read served without the
    // directory invalidates every other agent and is granted unique.
    logic                     rsp_now;
    logic                     rsp_deferred;
    logic [1:0]               rsp_kind;
    logic                     rsp_error;
    logic                     probe_kind;
    logic                     probe_bcast;
    logic [AGENTS-1:0]        probe_targets;
    logic                     take_probes;

    assign take_probes = case_take & (others != '0);
    assign probe_bcast = is_read & (config_broadcast | p4_ue);
    assign rsp_deferred = probe_bcast | case_downgrade | case_steal | take_probes;
    assign rsp_now = p4_malformed | is_evict | (is_read & ~rsp_deferred);
    assign rsp_kind = ~is_read                           ? RSP_EVICT_DONE :
                      (wants_unique | case_keep | p4_ue) ? RSP_GRANT_UNIQUE :
                                                           RSP_GRANT_SHARED;
    assign rsp_error = p4_malformed | p4_ue;

    assign probe_kind = ((probe_bcast & ~wants_unique & ~p4_ue) | case_downgrade) ? PROBE_DOWNGRADE :
                                                                                    PROBE_INVALIDATE;
    assign probe_targets = probe_bcast ? ~requester :
                           take_probes ? others :
                                         entry_old.presence;

    // New directory entry
    logic [TAG_BITS-1:0]      new_tag;
    logic [1:0]               new_state;
    logic [AGENTS-1:0]        new_presence;
    entry_t                   entry_new;
    logic                     entry_changed;

    assign new_tag = case_miss ? p4_tag : entry_old.tag;
    assign new_state = case_miss                                         ? (wants_unique ? STATE_UNIQUE : STATE_SHARED) :
                       (case_share | case_downgrade)                     ? STATE_SHARED :
                       (case_take | case_steal)                          ? STATE_UNIQUE :
                       (case_evict_present & (others == '0))             ? STATE_INVALID :
                                                                           entry_old.state;
    assign new_presence = (case_miss | case_take | case_steal)   ? requester :
                          (case_share | case_downgrade)          ? (entry_old.presence | requester) :
                          case_evict_present                     ? others :
                                                                   entry_old.presence;
    assign entry_new = '{presence: new_presence, state: new_state, tag: new_tag};
    assign entry_changed = (entry_new != entry_old);

    // Data-bank commands. A unique victim's data are written into the way
    // that holds its line, or to memory, ahead of the request's own command.
    logic [WAYS-1:0]          victim_way_hit;
    logic                     victim_cmd_valid;
    logic                     victim_cmd_memory;
    logic [3:0]               victim_cmd_way;
    logic                     own_read;
    logic                     own_write;
    logic                     own_valid;
    logic [2:0]               own_op;
    logic [3:0]               own_agent;
    logic                     victim_writes_target;
    logic                     own_victim;

    for (genvar w = 0; w < WAYS; w++) begin : g_victim_way
      assign victim_way_hit[w] = p4_way[w].valid & (p4_way[w].tag == entry_old.tag);
    end

    assign victim_cmd_valid = victim_owned & completed;
    assign victim_cmd_memory = (victim_way_hit == '0);
    assign victim_cmd_way = 4'(one_hot_index(64'(victim_way_hit)));

    assign own_read = (is_read & p4_ue) | case_miss | case_keep | case_share | case_take;
    assign own_write = (p4_request.op[0] & is_evict & (p4_ue | case_evict_present)) | case_downgrade;
    assign own_valid = (own_read | own_write) & completed;
    assign own_op = p4_way_hit ? (own_read ? CMD_READ : CMD_WRITE) :
                                 (own_read ? CMD_FILL : CMD_WRITE_ALLOC);
    assign own_agent = case_downgrade ? owner : p4_request.agent;
    assign victim_writes_target = victim_cmd_valid & ((victim_way_hit & p4_way_target) != '0);
    assign own_victim = ~p4_way_hit & way_old.valid & (way_old.dirty | victim_writes_target);

    // Cache ways after both commands
    logic [WAYS-1:0]          way_fill;
    logic [WAYS-1:0]          way_dirty;
    way_t                     way_new [WAYS];
    logic [11:0]              way_touched;

    for (genvar w = 0; w < WAYS; w++) begin : g_way_new
      assign way_fill[w] = own_valid & ~p4_way_hit & p4_way_target[w];
      assign way_dirty[w] = (victim_cmd_valid & victim_way_hit[w]) |
                            (own_valid & own_write & p4_way_hit & p4_way_target[w]);
      assign way_new[w] = '{dirty: way_fill[w] ? own_write : (p4_way[w].dirty | way_dirty[w]),
                            valid: way_fill[w] | p4_way[w].valid,
                            tag:   way_fill[w] ? p4_tag : p4_way[w].tag};
    end

    // Ways 12 and 13 share the macro that every lookup writes
    assign way_touched = way_fill[11:0] | way_dirty[11:0];

    // Replacement state
    logic [WAYS-1:0]          way_mark;
    logic [ENTRIES-1:0]       entry_mark;
    logic [WAYS-1:0]          way_used;
    logic [ENTRIES-1:0]       entry_used;
    logic [REPL_BITS-1:0]     repl_new;

    assign way_mark = p4_way_target & {WAYS{~p4_malformed & (p4_way_hit | own_valid)}};
    assign entry_mark = p4_entry_target & {ENTRIES{~p4_malformed & ~p4_ue & (p4_entry_hit | dir_alloc)}};
    assign way_used = p4_repl[WAYS-1:0] | way_mark;
    assign entry_used = p4_repl[REPL_BITS-1:WAYS] | entry_mark;
    assign repl_new = {(&entry_used) ? entry_mark : entry_used,
                       (&way_used) ? way_mark : way_used};

    // New directory word. The check bits are linear in the word, so the new
    // code is the held one changed by the code of the entry's change, which
    // is formed for each of the three fields before the field is selected.
    logic [ENTRY_BITS-1:0]    entry_change;
    logic [15:0]              slot_code [3];
    logic [15:0]              code_change;
    logic [3:0]               word_in_way;
    logic [WORD_BITS-1:0]     dir_new;
    logic [63:0]              chk_new;

    assign entry_change = entry_old ^ entry_new;

    for (genvar j = 0; j < 3; j++) begin : g_slot_code
      assign slot_code[j] = word_code(WORD_BITS'(entry_change) << (ENTRY_BITS * j));
    end

    assign code_change = ({16{p4_slot_target[0]}} & slot_code[0]) |
                         ({16{p4_slot_target[1]}} & slot_code[1]) |
                         ({16{p4_slot_target[2]}} & slot_code[2]);
    assign word_in_way = p4_word_target[3:0] | p4_word_target[7:4];

    for (genvar j = 0; j < 3; j++) begin : g_dir_new
      assign dir_new[ENTRY_BITS*j +: ENTRY_BITS] = p4_slot_target[j] ? entry_new : p4_dir[ENTRY_BITS*j +: ENTRY_BITS];
    end

    for (genvar k = 0; k < 4; k++) begin : g_chk_new
      assign chk_new[16*k +: 16] = p4_chk[16*k +: 16] ^ ({16{word_in_way[k]}} & code_change);
    end

    // Macros to write. The replacement word is rewritten by every lookup. A
    // word with an uncorrectable group is never rewritten.
    logic                     write_any;
    logic [3:0]               tag_write;
    logic [7:0]               dir_write;
    logic [1:0]               chk_write;

    assign write_any = p4_valid & completed & ~p4_malformed;
    assign tag_write[0] = write_any & (way_touched[3:0] != '0);
    assign tag_write[1] = write_any & (way_touched[7:4] != '0);
    assign tag_write[2] = write_any & (way_touched[11:8] != '0);
    assign tag_write[3] = write_any;
    assign dir_write = {8{write_any & ~p4_ue}} & ((p4_word_target & {8{entry_changed}}) |
                                                  ({8{p4_ce}} & p4_word_repair));
    assign chk_write[0] = |dir_write[3:0];
    assign chk_write[1] = |dir_write[7:4];

    // Lookup result
    decision_t                outcome;
    logic [4:0]               dir_index;

    assign dir_index = 5'(one_hot_index(64'(p4_entry_target)));

    assign outcome = '{
      valid:             p4_valid,
      completed:         completed,
      request:           p4_request,
      read_held:         p4_read_held,
      read_entry:        p4_read_entry,
      rsp_now:           rsp_now & completed,
      rsp_kind:          rsp_kind,
      rsp_error:         rsp_error,
      rsp_deferred:      rsp_deferred & completed,
      dir_valid:         p4_dir_used,
      set_held:          is_read & p4_ue,
      dir_index:         dir_index,
      probe_valid:       rsp_deferred & completed,
      probe_kind:        probe_kind,
      probe_bcast:       probe_bcast,
      probe_targets:     probe_targets,
      victim_valid:      victim & completed,
      victim_targets:    entry_old.presence,
      victim_tag:        entry_old.tag,
      victim_cmd_valid:  victim_cmd_valid,
      victim_cmd_memory: victim_cmd_memory,
      victim_cmd_way:    victim_cmd_memory ? 4'd0 : victim_cmd_way,
      victim_cmd_agent:  owner,
      cmd_valid:         own_valid,
      cmd_op:            own_op,
      cmd_way:           p4_way_target_index,
      cmd_agent:         own_agent,
      cmd_victim:        own_victim,
      cmd_victim_tag:    way_old.tag
    };

    // ------------------------------------------------------------------
    // Cycle 5 registers
    // ------------------------------------------------------------------
    logic                     p5_clk;
    logic                     ce_pulse;
    logic                     ue_pulse;
    logic                     decision_valid;
    logic [$bits(decision_t)-2:0] decision_rest;
    way_t                     upd_way [WAYS];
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
        ce_pulse <= 1'b0;
        ue_pulse <= 1'b0;
      end else begin
        upd_valid <= write_any;
        upd_tag_we <= tag_write;
        upd_dir_we <= dir_write;
        upd_chk_we <= chk_write;
        decision_valid <= outcome.valid;
        ce_pulse <= p4_valid & p4_ce;
        ue_pulse <= p4_valid & p4_ue & completed;
      end
    end

    always_ff @(posedge clk) begin
      decision_rest <= outcome[$bits(decision_t)-2:0];
    end

    assign decision[p] = {decision_valid, decision_rest};
    assign status_ce[p] = ce_pulse;
    assign status_ue[p] = ue_pulse;

    pf_clock_gate u_p5_gate (
      .clk         (clk),
      .enable      (write_any | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (p5_clk)
    );

    always_ff @(posedge p5_clk) begin
      upd_word <= p4_request.addr[13:6];
      upd_odd <= p4_request.addr[5];
      upd_way <= way_new;
      upd_repl <= repl_new;
      upd_dir_target <= p4_word_target;
      upd_dir <= dir_new;
      upd_chk <= chk_new;
      upd_dir_repair <= p4_dir_repair;
      upd_chk_repair <= p4_chk_repair;
    end

    // ------------------------------------------------------------------
    // Cycle 6: update write data
    // ------------------------------------------------------------------
    // A repaired word that is not the target is written from its corrected
    // copy. The target's check word already holds the corrected codes of
    // its way.
    for (genvar m = 0; m < 3; m++) begin : g_tag_write
      assign pipe_tag_wdata[p][m] = clearing ? 128'd0 :
                                    {2'b00, upd_way[4*m+3], 2'b00, upd_way[4*m+2],
                                     2'b00, upd_way[4*m+1], 2'b00, upd_way[4*m]};
    end

    assign pipe_tag_wdata[p][3] = clearing ? 128'd0 :
                                  {26'd0, upd_repl, 2'b00, upd_way[13], 2'b00, upd_way[12]};

    for (genvar m = 0; m < 8; m++) begin : g_dir_write
      assign pipe_dir_wdata[p][m] = clearing          ? 128'd0 :
                                    upd_dir_target[m] ? {2'b00, upd_dir} :
                                                        {2'b00, upd_dir_repair};
    end

    for (genvar d = 0; d < 2; d++) begin : g_chk_write
      assign pipe_chk_wdata[p][d] = clearing                         ? 64'd0 :
                                    (upd_dir_target[4*d +: 4] != '0) ? upd_chk :
                                                                       upd_chk_repair;
    end

    // ------------------------------------------------------------------
    // Queue feedback
    // ------------------------------------------------------------------
    assign finish_valid[p] = p4_valid;
    assign finish_index[p] = p4_index;
    assign finish_retry[p] = ~completed;
  end

endmodule
