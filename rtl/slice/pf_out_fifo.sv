// ----------------------------------------------------------------------
// pf_out_fifo.sv    Output queue ending in a skid buffer
// ----------------------------------------------------------------------

module pf_out_fifo #(
  parameter int WIDTH = 64,
  parameter int RING  = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      write0_valid,
  input  logic [WIDTH-1:0]          write0_data,
  input  logic                      write1_valid,
  input  logic [WIDTH-1:0]          write1_data,

  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [WIDTH-1:0]          out_data,

  output logic [$clog2(RING+3)-1:0] occupancy
);

  localparam int POINTER_BITS = $clog2(RING);
  localparam int COUNT_BITS   = $clog2(RING + 3);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   ring_count;
  logic [WIDTH-1:0]        ring_data [RING];

  logic [POINTER_BITS-1:0] second_pointer;
  logic                    ring_empty;
  logic                    head_valid;
  logic [WIDTH-1:0]        head_data;
  logic                    take;
  logic [1:0]              writes;

  assign second_pointer = write_pointer + POINTER_BITS'(write0_valid);
  assign writes = {1'b0, write0_valid} + {1'b0, write1_valid};

  // Ring entries
  // Both writes always land in the ring. A write that goes straight on to
  // the skid buffer is passed over by the read pointer in the same cycle.
  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic take_write0;
    logic take_write1;
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign take_write0 = write0_valid & (write_pointer == POINTER_BITS'(i));
    assign take_write1 = write1_valid & (second_pointer == POINTER_BITS'(i));

    pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_write0 | take_write1 | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= take_write0 ? write0_data : write1_data;
    end

    assign ring_data[i] = entry_data;
  end

  assign ring_empty = (ring_count == '0);
  assign head_valid = ~ring_empty | write0_valid | write1_valid;
  assign head_data = ~ring_empty  ? ring_data[read_pointer] :
                     write0_valid ? write0_data :
                                    write1_data;

  // ----------------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------------
  // The head moves on whenever the skid register is empty, without regard
  // to the ready at the port. The ready only loads the port register and
  // keeps or clears the skid register, so no port path reaches the ring.
  logic                    skid_valid;
  logic [WIDTH-1:0]        skid_data;
  logic                    out_load;

  assign take = head_valid & ~skid_valid;
  assign out_load = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= out_valid & ~out_ready & (skid_valid | take);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= head_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      ring_count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(take);
      write_pointer <= write_pointer + POINTER_BITS'(writes);
      ring_count <= ring_count + COUNT_BITS'(writes) - COUNT_BITS'(take);
    end
  end

  assign occupancy = ring_count + COUNT_BITS'(out_valid) + COUNT_BITS'(skid_valid);

endmodule
