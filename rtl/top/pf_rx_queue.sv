// ----------------------------------------------------------------------
// pf_rx_queue.sv    Received flits of one class, read by slot
// ----------------------------------------------------------------------

module pf_rx_queue #(
  parameter int WIDTH = 56,
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [1:0]            push_slot_valid,
  input  logic [1:0][WIDTH-1:0] push_slot_data,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  input  logic                  pop,

  output logic [1:0]            freed
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]                  entry_valid;
  logic [DEPTH-1:0][1:0]             slot_valid;
  logic [DEPTH-1:0][1:0][WIDTH-1:0]  slot_data;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic                              first_done;
  logic                              on_second;
  logic                              queue_valid;
  logic [WIDTH-1:0]                  queue_data;
  logic                              take;
  logic                              head_clk;
  logic                              store;
  logic                              release_entry;
  logic                              push_empty;

  assign push_empty    = push && (push_slot_valid == 2'b00);
  assign store         = push && !push_empty && !entry_valid[write_pointer];
  assign on_second     = first_done || !slot_valid[read_pointer][0];
  assign queue_valid   = entry_valid[read_pointer];
  assign queue_data    = on_second ? slot_data[read_pointer][1] : slot_data[read_pointer][0];
  assign take          = queue_valid && (!head_valid || pop);
  assign release_entry = take && (on_second || !slot_valid[read_pointer][1]);

  // Head register
  // The oldest message waits in a register, so that its reader starts
  // from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  pf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data <= '0;
    end else begin
      head_data <= queue_data;
    end
  end

  // A flit with no message frees its buffer at once. The count is
  // registered, so a credit leaves one cycle after its buffer frees.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 2'd0;
    end else begin
      freed <= {1'b0, release_entry} + {1'b0, push_empty};
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      first_done    <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (release_entry) begin
        read_pointer <= read_pointer + 1'b1;
        first_done   <= 1'b0;
      end else if (take) begin
        first_done <= 1'b1;
      end
    end
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_store;
    logic                  entry_clk;
    logic [1:0]            stored_valid;
    logic [1:0][WIDTH-1:0] stored_data;

    assign entry_store = store && (write_pointer == POINTER_BITS'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (entry_store) begin
        entry_valid[entry] <= 1'b1;
      end else if (release_entry && (read_pointer == POINTER_BITS'(entry))) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    assign slot_valid[entry] = stored_valid;
    assign slot_data[entry]  = stored_data;

    pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_store || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored_valid <= '0;
        stored_data  <= '0;
      end else begin
        stored_valid <= push_slot_valid;
        stored_data  <= push_slot_data;
      end
    end
  end

endmodule
