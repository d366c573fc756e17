// ----------------------------------------------------------------------
// pf_tx_queue.sv    Transmit queue of one message class
// ----------------------------------------------------------------------

module pf_tx_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  output logic             first_valid,
  output logic [WIDTH-1:0] first_data,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_data,
  input  logic [1:0]       pop_count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     next_pointer;
  logic [POINTER_BITS:0]       count;

  assign full         = (count == (POINTER_BITS + 1)'(DEPTH));
  assign next_pointer = read_pointer + 1'b1;
  assign first_valid  = (count != '0);
  assign second_valid = (count > (POINTER_BITS + 1)'(1));
  assign first_data   = entries[read_pointer];
  assign second_data  = entries[next_pointer];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= read_pointer + POINTER_BITS'(pop_count);
      count        <= count + (POINTER_BITS + 1)'(push && !full) - (POINTER_BITS + 1)'(pop_count);
    end
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_store;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign entries[entry] = stored;

    assign entry_store = push && !full && (write_pointer == POINTER_BITS'(entry));

    pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_store || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= push_data;
      end
    end
  end

endmodule
