// ----------------------------------------------------------------------
// pf_remote_table.sv    Remote request table and response return
// ----------------------------------------------------------------------

module pf_remote_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            request_valid,
  input  logic [54:0]     request_message,
  output logic            request_pop,

  output logic [3:0]      slice_req_valid,
  input  logic [3:0]      slice_req_ready,
  output logic [54:0]     slice_req_data,

  input  logic [3:0]      slice_rsp_valid,
  output logic [3:0]      slice_rsp_ready,
  input  logic [3:0][62:0] slice_rsp_data,

  output logic            response_push,
  output logic [62:0]     response_message,
  input  logic            response_full,

  input  logic [3:0]      probe_valid,
  input  logic [3:0]      probe_taken,
  input  logic            lookup_read,
  input  logic [7:0]      lookup_index,
  output logic            lookup_ready,
  output logic [7:0]      lookup_txn
);

  localparam logic [1:0] ENTRY_FREE  = 2'd0;
  localparam int         PROBES_HELD = 12;

  logic [255:0] busy;
  logic [255:0] taken;
  logic [255:0] returned_now;
  logic         free_found;
  logic [7:0]   free_index;
  logic [1:0]   home;
  logic         decide;
  logic         executing;
  logic [7:0]   execute_index;
  logic [54:0]  execute_message;
  logic         execute_clk;
  logic         arbiter_valid;
  logic [1:0]   arbiter_index;
  // The response's agent field is not needed, the table holds the die.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [62:0]  returned;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         stage_free;
  logic         return_issue;
  logic [7:0]   return_index;
  logic         stage_valid;
  logic         stage_fresh;
  logic [53:0]  stage_data;
  logic [7:0]   stage_index;
  logic [9:0]   stage_hold;
  logic [9:0]   stage_context;
  logic         stage_clk;
  logic         sram_access;
  logic         sram_write;
  logic [7:0]   sram_index;
  logic [1:0][63:0] sram_rdata;
  logic         lookup_half;
  logic [3:0]   drained;
  logic [3:0][3:0] passed;
  logic         closing;
  logic         release_bucket;
  logic         release_0;
  logic         release_1;

  // Free entries
  pf_free_finder u_free_finder (
    .clk   (clk),
    .rst_n (rst_n),
    .busy  (busy),
    .found (free_found),
    .index (free_index)
  );

  // Response return, on the table's port when no request is placed
  pf_round_robin u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (slice_rsp_valid),
    .advance     (return_issue),
    .grant_valid (arbiter_valid),
    .grant_index (arbiter_index)
  );

  assign returned        = slice_rsp_data[arbiter_index];
  assign return_index    = returned[19:12];
  assign stage_free      = !stage_valid || !response_full;
  assign return_issue    = arbiter_valid && stage_free && !executing;
  assign slice_rsp_ready = return_issue ? (4'b0001 << arbiter_index) : 4'b0000;

  // Request placement
  // A request is taken in one cycle and placed in the next: table entry,
  // table word and the slice's stage. The slice's stage was ready when the
  // request was taken and nothing else fills it, so it is still ready.
  assign home        = request_message[1:0];
  assign decide      = request_valid && free_found && !executing && slice_req_ready[home];
  assign request_pop = decide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      executing <= 1'b0;
    end else begin
      executing <= decide;
    end
  end

  pf_clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (decide || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    if (!rst_n) begin
      execute_index   <= '0;
      execute_message <= '0;
    end else begin
      execute_index   <= free_index;
      execute_message <= request_message;
    end
  end

  // Request to the slice without the agent's constant high bits:
  // table index, die, op, address
  assign slice_req_valid = executing ? (4'b0001 << execute_message[1:0]) : 4'b0000;
  assign slice_req_data  = {execute_index, execute_message[46:45], execute_message[44:0]};

  // Release of returned entries
  // A directory victim's probe carries the index of the entry whose lookup
  // evicted it and can leave the slice after that lookup's response, so a
  // returned entry is held until its slice has passed every probe queued
  // before the return. Entries return into the open bucket. The closing
  // bucket is freed once every slice has shown no probe, or passed
  // PROBES_HELD probes, since it closed. Probes are counted a cycle after
  // they are taken, so that covers a slice that queues up to 9 probes,
  // with the two of its spine stage. A slice queues at most 9 in directed
  // mode. In broadcast mode a read that evicts a die's directory entry
  // queues the victim's probe and its own in one cycle, so 10 can wait,
  // but there the read's own probe goes to every other die behind its
  // victim's probe, and the response waits for its acknowledgements, so
  // no victim probe follows its read's response.
  assign release_bucket = (drained == 4'b1111);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      drained <= '0;
      passed  <= '0;
    end else if (release_bucket) begin
      closing <= !closing;
      drained <= '0;
      passed  <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (!probe_valid[slice] || (probe_taken[slice] && (passed[slice] == 4'(PROBES_HELD - 1)))) begin
          drained[slice] <= 1'b1;
        end
        if (probe_taken[slice] && !drained[slice]) begin
          passed[slice] <= passed[slice] + 4'd1;
        end
      end
    end
  end

  // Entry states: free (00), busy (01), or returned into bucket 0 (10) or
  // bucket 1 (11)
  // An entry is marked returned from the return stage, a cycle after its
  // read, which keeps the response arbiter out of the state updates. Only a
  // free entry is taken and only a busy one returned.
  assign release_0 = release_bucket && !closing;
  assign release_1 = release_bucket && closing;

  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic [1:0] state;
    logic       released;

    assign taken[entry]        = executing && (execute_index == 8'(entry));
    assign returned_now[entry] = stage_fresh && (stage_index == 8'(entry));
    assign busy[entry]         = state[1] || state[0];
    assign released            = state[1] && (state[0] ? release_1 : release_0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= ENTRY_FREE;
      end else begin
        state[1] <= returned_now[entry] || (state[1] && !released);
        state[0] <= taken[entry] || (returned_now[entry] ? !closing : (state[0] && !released));
      end
    end
  end

  // Table SRAMs, entries 0 to 127 in the first and 128 to 255 in the
  // second. An entry holds the requesting die and its transaction. The
  // port serves a placement first, then a response, then a probe's read.
  assign lookup_ready = !executing && !return_issue;
  assign sram_access  = executing || return_issue || lookup_read;
  assign sram_write   = executing;
  assign sram_index   = executing ? execute_index : (return_issue ? return_index : lookup_index);

  for (genvar half = 0; half < 2; half++) begin : g_sram
    pf_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_access && (sram_index[7] == half[0])),
      .we    (sram_write),
      .addr  ({1'b0, sram_index[6:0]}),
      .wdata ({54'd0, execute_message[46:45], execute_message[54:47]}),
      .rdata (sram_rdata[half])
    );
  end

  // Probe's read, used in the cycle after the probe is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_half <= 1'b0;
    end else if (lookup_read) begin
      lookup_half <= lookup_index[7];
    end
  end

  assign lookup_txn = sram_rdata[lookup_half][7:0];

  // Return stage
  // The read data are used in the cycle after the read and kept in the
  // hold register while the transmit queue is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_fresh <= 1'b0;
    end else begin
      if (return_issue) begin
        stage_valid <= 1'b1;
      end else if (!response_full) begin
        stage_valid <= 1'b0;
      end
      stage_fresh <= return_issue;
    end
  end

  pf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (return_issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_data  <= '0;
      stage_index <= '0;
    end else begin
      stage_data  <= {return_index[7], arbiter_index, returned[62], returned[61:20], returned[7:0]};
      stage_index <= return_index;
    end
  end

  assign stage_context = stage_fresh ? sram_rdata[stage_data[53]][9:0] : stage_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_hold <= '0;
    end else if (stage_fresh) begin
      stage_hold <= sram_rdata[stage_data[53]][9:0];
    end
  end

  // Response message: error, txn, die, entry, kind, address, slice
  assign response_push    = stage_valid;
  assign response_message = {stage_data[50], stage_context[7:0], stage_context[9:8],
                             stage_data[7:2], stage_data[1:0], stage_data[49:8], stage_data[52:51]};

endmodule
