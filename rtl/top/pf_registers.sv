// ----------------------------------------------------------------------
// pf_registers.sv    Configuration, status and error registers
// ----------------------------------------------------------------------

module pf_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_edge,
  input  logic        axi_reset,

  input  logic        write_request,
  input  logic [11:0] write_address,
  // Only the low bits of a write reach a register field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        write_mapped,
  input  logic        read_request,
  input  logic [11:0] read_address,
  output logic        read_mapped,
  output logic [31:0] read_data,

  input  logic [3:0]  slice_ready,
  input  logic [3:0]  slice_ce,
  input  logic [3:0]  slice_ue,
  input  logic [3:0]  slice_stray,
  input  logic        top_stray,
  input  logic        link_up,

  output logic        config_broadcast,
  output logic        irq_error
);

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CONTROL  = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_ERROR    = 12'h00C;
  localparam logic [11:0] ADDR_SLICE_0  = 12'h010;
  localparam logic [11:0] ADDR_SLICE_1  = 12'h014;
  localparam logic [11:0] ADDR_SLICE_2  = 12'h018;
  localparam logic [11:0] ADDR_SLICE_3  = 12'h01C;
  localparam logic [11:0] ADDR_STRAY    = 12'h020;
  localparam logic [31:0] ID_VALUE      = 32'h5046_0001;

  logic [3:0]       ready_q;
  logic [3:0]       ce_q;
  logic [3:0]       ue_q;
  logic [3:0]       stray_q;
  logic             top_stray_q;
  logic [1:0]       control;
  logic [8:0]       error;
  logic [3:0][15:0] ce_count;
  logic [3:0][15:0] ue_count;
  logic [3:0]       ce_full;
  logic [3:0]       ue_full;
  logic [15:0]      slice_stray_count;
  logic [15:0]      top_stray_count;
  logic             write_now;
  logic             read_now;
  logic [3:0]       slice_counts_read;
  logic             stray_read;
  logic [2:0]       slice_stray_events;
  logic [2:0]       slice_stray_events_q;
  logic [3:0]       slice_stray_low;
  logic [13:0]      slice_stray_high;
  logic [16:0]      slice_stray_sum;
  logic [8:0]       error_set;
  logic [8:0]       error_clear;

  // Register decode
  always_comb begin
    write_mapped = 1'b0;
    read_mapped  = 1'b0;
    case (write_address)
      ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_ERROR,
      ADDR_SLICE_0, ADDR_SLICE_1, ADDR_SLICE_2, ADDR_SLICE_3,
      ADDR_STRAY: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
    case (read_address)
      ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_ERROR,
      ADDR_SLICE_0, ADDR_SLICE_1, ADDR_SLICE_2, ADDR_SLICE_3,
      ADDR_STRAY: read_mapped = 1'b1;
      default: read_mapped = 1'b0;
    endcase
  end

  // Accesses take effect only on an edge of the AXI clock, once each.
  assign write_now = write_request && write_mapped && axi_edge && !axi_reset;
  assign read_now  = read_request && read_mapped && axi_edge && !axi_reset;

  assign slice_counts_read[0] = read_now && (read_address == ADDR_SLICE_0);
  assign slice_counts_read[1] = read_now && (read_address == ADDR_SLICE_1);
  assign slice_counts_read[2] = read_now && (read_address == ADDR_SLICE_2);
  assign slice_counts_read[3] = read_now && (read_address == ADDR_SLICE_3);
  assign stray_read           = read_now && (read_address == ADDR_STRAY);

  // Status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= '0;
      ce_q        <= '0;
      ue_q        <= '0;
      stray_q     <= '0;
      top_stray_q <= 1'b0;
    end else begin
      ready_q     <= slice_ready;
      ce_q        <= slice_ce;
      ue_q        <= slice_ue;
      stray_q     <= slice_stray;
      top_stray_q <= top_stray;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
    end else if (write_now && (write_address == ADDR_CONTROL) && write_strobe[0]) begin
      control <= write_data[1:0];
    end
  end

  assign config_broadcast = control[0];

  // ERROR, set wins over clear
  assign error_set = {top_stray_q, ue_q, ce_q};

  always_comb begin
    error_clear = '0;
    if (write_now && (write_address == ADDR_ERROR)) begin
      if (write_strobe[0]) begin
        error_clear[7:0] = write_data[7:0];
      end
      if (write_strobe[1]) begin
        error_clear[8] = write_data[8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_error <= 1'b0;
    end else begin
      irq_error <= control[1] && (error != '0);
    end
  end

  // Error counters, the event wins over a clear
  // A full flag stops each counter at all ones, so that the compare runs
  // beside the increment rather than ahead of it.
  for (genvar slice = 0; slice < 4; slice++) begin : g_counters
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_count[slice] <= '0;
        ue_count[slice] <= '0;
        ce_full[slice]  <= 1'b0;
        ue_full[slice]  <= 1'b0;
      end else begin
        if (slice_counts_read[slice]) begin
          ce_count[slice] <= {15'd0, ce_q[slice]};
          ue_count[slice] <= {15'd0, ue_q[slice]};
          ce_full[slice]  <= 1'b0;
          ue_full[slice]  <= 1'b0;
        end else begin
          if (ce_q[slice] && !ce_full[slice]) begin
            ce_count[slice] <= ce_count[slice] + 16'd1;
            ce_full[slice]  <= (ce_count[slice] == 16'hFFFE);
          end
          if (ue_q[slice] && !ue_full[slice]) begin
            ue_count[slice] <= ue_count[slice] + 16'd1;
            ue_full[slice]  <= (ue_count[slice] == 16'hFFFE);
          end
        end
      end
    end
  end

  // Stray counters
  // The slices' strays of one cycle are summed a cycle ahead of the count.
  // The sum of at most four is added to the low three bits, and their
  // carry flips each higher bit whose lower bits are all ones. Every bit
  // takes its own AND of the bits below, to avoid a carry chain.
  assign slice_stray_events = {2'd0, stray_q[0]} + {2'd0, stray_q[1]} + {2'd0, stray_q[2]} + {2'd0, stray_q[3]};
  assign slice_stray_low    = {1'b0, slice_stray_count[2:0]} + {1'b0, slice_stray_events_q};

  always_comb begin
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      slice_stray_high[bit_index] = slice_stray_count[3 + bit_index] ^
                                    (slice_stray_low[3] && ((slice_stray_count[15:3] | ~((13'd1 << bit_index) - 13'd1)) == 13'h1FFF));
    end
    slice_stray_high[13] = slice_stray_low[3] && (slice_stray_count[15:3] == 13'h1FFF);
  end

  assign slice_stray_sum = {slice_stray_high, slice_stray_low[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_stray_events_q <= '0;
    end else begin
      slice_stray_events_q <= slice_stray_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_stray_count <= '0;
      top_stray_count   <= '0;
    end else begin
      if (stray_read) begin
        slice_stray_count <= {13'd0, slice_stray_events_q};
        top_stray_count   <= {15'd0, top_stray_q};
      end else begin
        slice_stray_count <= slice_stray_sum[16] ? 16'hFFFF : slice_stray_sum[15:0];
        if (top_stray_q && (top_stray_count != 16'hFFFF)) begin
          top_stray_count <= top_stray_count + 16'd1;
        end
      end
    end
  end

  // Read data
  always_comb begin
    case (read_address)
      ADDR_ID:      read_data = ID_VALUE;
      ADDR_CONTROL: read_data = {30'd0, control};
      ADDR_STATUS:  read_data = {27'd0, link_up, ready_q};
      ADDR_ERROR:   read_data = {23'd0, error};
      ADDR_SLICE_0: read_data = {ue_count[0], ce_count[0]};
      ADDR_SLICE_1: read_data = {ue_count[1], ce_count[1]};
      ADDR_SLICE_2: read_data = {ue_count[2], ce_count[2]};
      ADDR_SLICE_3: read_data = {ue_count[3], ce_count[3]};
      ADDR_STRAY:   read_data = {top_stray_count, slice_stray_count};
      default:      read_data = '0;
    endcase
  end

endmodule
