// ----------------------------------------------------------------------
// pf_cmd_unit.sv    Data-bank commands, one to three beats
// ----------------------------------------------------------------------

module pf_cmd_unit
  import pf_slice_pkg::*;
#(
  parameter int RING = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      write_valid,
  input  logic [2:0]                write_op,
  input  logic [SET_BITS-1:0]       write_set,
  input  logic [3:0]                write_way,
  input  logic [3:0]                write_agent,
  input  logic [7:0]                write_txn,
  input  logic [TAG_BITS-1:0]       write_tag,
  input  logic                      write_victim,
  input  logic [TAG_BITS-1:0]       write_victim_tag,

  output logic                      bank_cmd_valid,
  input  logic                      bank_cmd_ready,
  output logic [31:0]               bank_cmd_data,

  output logic [$clog2(RING+2)-1:0] occupancy
);

  localparam int POINTER_BITS = $clog2(RING);
  localparam int COUNT_BITS   = $clog2(RING + 2);

  typedef struct packed {
    logic [28:0]         first;
    logic [TAG_BITS-1:0] tag;
    logic                victim;
    logic [TAG_BITS-1:0] victim_tag;
  } command_t;

  command_t                write_command;
  command_t                ring_data [RING];
  command_t                head;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   ring_count;
  logic [1:0]              beat;

  logic                    out_free;
  logic                    head_valid;
  logic                    last_beat;
  logic                    load;
  logic [31:0]             beat_data;

  assign write_command.first = {write_victim, write_txn, write_agent, write_way, write_set, write_op};
  assign write_command.tag = write_tag;
  assign write_command.victim = write_victim;
  assign write_command.victim_tag = write_victim_tag;

  // Command ring
  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic take_write;
    logic entry_clk;
    command_t entry_data;

    assign take_write = write_valid & (write_pointer == POINTER_BITS'(i));

    pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_command;
    end

    assign ring_data[i] = entry_data;
  end

  // Beat selection
  // A command stays at the head of the ring until its last beat is in the
  // port register. An empty ring passes a new command straight through.
  assign head_valid = (ring_count != '0) | write_valid;
  assign head = (ring_count != '0) ? ring_data[read_pointer] : write_command;
  // Reads and writes (op 0 and 1) have a single beat
  assign last_beat = ((beat == 2'd0) & ~head.first[1]) |
                     ((beat == 2'd1) & ~head.victim) |
                     (beat == 2'd2);
  assign out_free = ~bank_cmd_valid | bank_cmd_ready;
  assign load = out_free & head_valid;

  always_comb begin
    case (beat)
      2'd0:    beat_data = {3'b000, head.first};
      2'd1:    beat_data = {1'b0, head.tag, CMD_TAG};
      default: beat_data = {1'b0, head.victim_tag, CMD_VICTIM_TAG};
    endcase
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_cmd_valid <= 1'b0;
    end else if (out_free) begin
      bank_cmd_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      bank_cmd_data <= beat_data;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
      read_pointer <= '0;
      write_pointer <= '0;
      ring_count <= '0;
    end else begin
      if (load) begin
        beat <= last_beat ? 2'd0 : beat + 2'd1;
      end
      read_pointer <= read_pointer + POINTER_BITS'(load & last_beat);
      write_pointer <= write_pointer + POINTER_BITS'(write_valid);
      ring_count <= ring_count + COUNT_BITS'(write_valid) - COUNT_BITS'(load & last_beat);
    end
  end

  assign occupancy = ring_count + COUNT_BITS'(bank_cmd_valid);

endmodule
