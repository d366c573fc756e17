// ----------------------------------------------------------------------
// pf_probe_table.sv    Probe arbitration and the outstanding probe table
// ----------------------------------------------------------------------

module pf_probe_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       slice_probe_valid,
  output logic [3:0]       slice_probe_ready,
  input  logic [3:0][67:0] slice_probe_data,

  output logic             lookup_read,
  output logic [7:0]       lookup_index,
  input  logic             lookup_ready,
  input  logic [7:0]       lookup_txn,

  output logic             probe_push,
  output logic [71:0]      probe_message,
  input  logic             probe_full,
  output logic [3:0]       probe_sent,

  input  logic             ack_valid,
  input  logic [55:0]      ack_message,
  output logic             ack_pop,

  output logic [3:0]       slice_ack_valid,
  input  logic [3:0]       slice_ack_ready,
  output logic [50:0]      slice_ack_data,

  output logic             stray
);

  localparam logic [1:0] KIND_PROBE_ACK      = 2'd0;
  localparam logic [1:0] KIND_COMPLETION_ACK = 2'd1;

  logic [255:0]      busy;
  logic [255:0]      taken;
  logic [255:0][2:0] remaining;
  logic              free_found;
  logic [7:0]        free_index;
  logic              allocated_last;
  logic              arbiter_valid;
  logic [1:0]        arbiter_index;
  logic [67:0]       probe;
  logic [3:0]        die_mask;
  logic [2:0]        die_count;
  logic              remote_requester;
  logic              allocate;
  logic              send_valid;
  logic [71:0]       send_data;
  logic              send_clk;
  logic              send_remote;
  logic [1:0]        ack_slice;
  logic [41:0]       ack_address;
  logic [1:0]        ack_kind;
  logic [1:0]        ack_die;
  logic [7:0]        ack_index;
  logic              is_probe_ack;
  logic              is_completion;
  logic              entry_busy;
  logic              stage_free;
  logic              forward;
  logic              acknowledge;
  logic              port_claimed;
  logic              stage_valid;
  logic              stage_fresh;
  logic [53:0]       stage_data;
  logic [7:0]        stage_hold;
  logic [7:0]        stage_context;
  logic [1:0]        stage_slice;
  logic [5:0]        stage_entry;
  logic              stage_leave;
  logic              stage_clk;
  logic              stray_now;
  logic              output_valid;
  logic              output_ready;
  logic [1:0]        output_slice;
  logic              sram_access;
  logic [7:0]        sram_index;
  logic [1:0][63:0]  sram_rdata;

  // Free entries
  pf_free_finder u_free_finder (
    .clk   (clk),
    .rst_n (rst_n),
    .busy  (busy),
    .found (free_found),
    .index (free_index)
  );

  // Acknowledgement fields: index, die, kind, address, slice
  assign ack_slice     = ack_message[1:0];
  assign ack_address   = ack_message[43:2];
  assign ack_kind      = ack_message[45:44];
  assign ack_die       = ack_message[47:46];
  assign ack_index     = ack_message[55:48];
  assign is_probe_ack  = (ack_kind == KIND_PROBE_ACK);
  assign is_completion = (ack_kind == KIND_COMPLETION_ACK);

  assign entry_busy      = busy[ack_index];

  // Acknowledgements, ahead of new probes on the table's port
  assign stage_free  = !stage_valid || stage_leave;
  assign ack_pop     = ack_valid && stage_free;
  assign forward     = ack_pop && (is_completion || (is_probe_ack && entry_busy));
  assign acknowledge = ack_pop && is_probe_ack && entry_busy;
  assign stray_now   = ack_pop && is_probe_ack && !entry_busy;

  // The stray pulse travels to the register block from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray <= 1'b0;
    end else begin
      stray <= stray_now;
    end
  end

  // Every probe acknowledgement claims the table's port, a stray one too,
  // which keeps the entry lookup out of the probe path.
  assign port_claimed = ack_pop && is_probe_ack;

  // Probe arbitration
  pf_round_robin u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (slice_probe_valid),
    .advance     (allocate),
    .grant_valid (arbiter_valid),
    .grant_index (arbiter_index)
  );

  // Probe fields: victim, txn, agent, bcast, entry, die targets, kind,
  // address
  assign probe            = slice_probe_data[arbiter_index];
  assign die_mask         = probe[47:44];
  assign remote_requester = probe[58];

  // A probe of a remote requester carries the index of its remote request
  // table entry as txn. It is taken only in a cycle in which the table's
  // port is left to it, by no placement and no response. The read is made
  // whether or not the probe is taken, to keep the allocation out of the
  // path to the table's SRAM pins.
  assign allocate = arbiter_valid && free_found && !allocated_last && !port_claimed && !probe_full &&
                    (lookup_ready || !remote_requester);

  assign slice_probe_ready = allocate ? (4'b0001 << arbiter_index) : 4'b0000;
  assign lookup_read       = arbiter_valid && remote_requester && lookup_ready && !allocated_last && !probe_full;
  assign lookup_index      = probe[66:59];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_last <= 1'b0;
    end else begin
      allocated_last <= allocate;
    end
  end

  // Send stage
  // The message waits one cycle for the table read. At most one probe is
  // taken every second cycle, so the queue still has the room that it had
  // when the probe was taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= allocate;
    end
  end

  pf_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (allocate || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (!rst_n) begin
      send_data <= '0;
    end else begin
      send_data <= {probe[67:54], free_index, die_mask, probe[43:0], arbiter_index};
    end
  end

  // Probe message: victim, txn, agent, bcast, table index, die mask, kind,
  // address, slice
  assign send_remote   = send_data[62];
  assign probe_push    = send_valid;
  assign probe_message = {send_data[71], send_remote ? lookup_txn : send_data[70:63], send_data[62:0]};
  assign probe_sent    = send_valid ? (4'b0001 << send_data[1:0]) : 4'b0000;
  assign die_count     = {2'd0, send_data[46]} + {2'd0, send_data[47]} + {2'd0, send_data[48]} + {2'd0, send_data[49]};

  // Entry valid bits and acknowledgements still due
  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic answered;

    // Each entry checks its own valid bit and counts down its own
    // acknowledgements, so that the lookup of the acknowledged entry stays
    // out of the update. A new probe marks its entry from the send stage, a
    // cycle after it is taken and still within the two cycles for which
    // the free finder leaves the entry out.
    assign taken[entry] = send_valid && (send_data[57:50] == 8'(entry));
    assign answered     = port_claimed && (ack_index == 8'(entry)) && busy[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[entry]      <= 1'b0;
        remaining[entry] <= '0;
      end else if (taken[entry]) begin
        busy[entry]      <= (die_count != 3'd0);
        remaining[entry] <= die_count;
      end else if (answered) begin
        busy[entry]      <= (remaining[entry] != 3'd1);
        remaining[entry] <= remaining[entry] - 3'd1;
      end
    end
  end

  // Table SRAMs, entries 0 to 127 in the first and 128 to 255 in the
  // second. An entry holds the slice and its conflict buffer entry.
  assign sram_access = allocate || port_claimed;
  assign sram_index  = port_claimed ? ack_index : free_index;

  for (genvar half = 0; half < 2; half++) begin : g_sram
    pf_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_access && (sram_index[7] == half[0])),
      .we    (allocate),
      .addr  ({1'b0, sram_index[6:0]}),
      .wdata ({56'd0, arbiter_index, probe[53:48]}),
      .rdata (sram_rdata[half])
    );
  end

  // Lookup stage
  // Probe acknowledgements take slice and entry from the table read,
  // completion acknowledgements from the message.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_fresh <= 1'b0;
    end else begin
      if (forward) begin
        stage_valid <= 1'b1;
      end else if (stage_leave) begin
        stage_valid <= 1'b0;
      end
      stage_fresh <= acknowledge;
    end
  end

  pf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (forward || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_data <= '0;
    end else begin
      stage_data <= {is_probe_ack, ack_index[7], ack_die, ack_address, ack_slice, ack_index[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_hold <= '0;
    end else if (stage_fresh) begin
      stage_hold <= sram_rdata[stage_data[52]][7:0];
    end
  end

  assign stage_context = stage_fresh ? sram_rdata[stage_data[52]][7:0] : stage_hold;
  assign stage_slice   = stage_data[53] ? stage_context[7:6] : stage_data[7:6];
  assign stage_entry   = stage_data[53] ? stage_context[5:0] : stage_data[5:0];
  assign stage_leave   = stage_valid && output_ready;

  // Output stage
  // The acknowledgement leaves for the spine from registers, so that the
  // table read stays out of the long wires to the slices. The stage's
  // ready is a register, which keeps the slices' readies out of the
  // acknowledgement's table update. It carries the slice and the
  // acknowledgement without its constant bits: address, die, entry,
  // completion.
  pf_skid_buffer #(
    .WIDTH (53)
  ) u_output_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid),
    .in_ready  (output_ready),
    .in_data   ({stage_slice, stage_data[49:8], stage_data[51:50], stage_entry, !stage_data[53]}),
    .out_valid (output_valid),
    .out_ready (slice_ack_ready[output_slice]),
    .out_data  ({output_slice, slice_ack_data})
  );

  assign slice_ack_valid = output_valid ? (4'b0001 << output_slice) : 4'b0000;

endmodule
