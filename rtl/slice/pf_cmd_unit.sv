// ----------------------------------------------------------------------
// pf_cmd_unit.sv    Data-bank commands, up to five beats a lookup
// ----------------------------------------------------------------------

module pf_cmd_unit
  import pf_slice_pkg::*;
#(
  parameter int RING = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // One lookup's commands: the directory victim's, then the request's own
  input  logic                      write_valid,
  input  logic [SET_BITS-1:0]       write_set,
  input  logic [7:0]                write_txn,
  input  logic                      write_first,
  input  logic [2:0]                write_first_op,
  input  logic [3:0]                write_first_way,
  input  logic [3:0]                write_first_agent,
  input  logic [TAG_BITS-1:0]       write_first_tag,
  input  logic                      write_second,
  input  logic [2:0]                write_op,
  input  logic [3:0]                write_way,
  input  logic [3:0]                write_agent,
  input  logic [TAG_BITS-1:0]       write_tag,
  input  logic                      write_victim,
  input  logic [TAG_BITS-1:0]       write_victim_tag,

  output logic                      bank_cmd_valid,
  input  logic                      bank_cmd_ready,
  output logic [31:0]               bank_cmd_data,

  output logic [$clog2(RING+3)-1:0] occupancy
);

  localparam int POINTER_BITS = $clog2(RING);
  localparam int COUNT_BITS   = $clog2(RING + 3);

  // Beats in channel order: victim write, its tag, own first beat, tag,
  // victim tag
  localparam int BEATS = 5;

  typedef struct packed {
    logic [BEATS-1:0]    present;
    logic [28:0]         first;
    logic [TAG_BITS-1:0] first_tag;
    logic [28:0]         second;
    logic [TAG_BITS-1:0] tag;
    logic [TAG_BITS-1:0] victim_tag;
  } command_t;

  command_t                write_command;
  command_t                ring_data [RING];
  command_t                head;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   ring_count;
  logic [BEATS-1:0]        sent;

  logic                    head_valid;
  logic [BEATS-1:0]        beats_left;
  logic [BEATS-1:0]        beat;
  logic                    last_beat;
  logic                    take;
  logic [31:0]             beat_data;

  // The second beat of the victim's command exists for a memory write only,
  // and the own command has a tag beat for a fill or write-allocate (op bit
  // 1 set).
  assign write_command = '{
    present:    {write_second & write_victim,
                 write_second & write_op[1],
                 write_second,
                 write_first & (write_first_op == CMD_MEMORY_WRITE),
                 write_first},
    first:      {1'b0, write_txn, write_first_agent, write_first_way, write_set, write_first_op},
    first_tag:  write_first_tag,
    second:     {write_victim, write_txn, write_agent, write_way, write_set, write_op},
    tag:        write_tag,
    victim_tag: write_victim_tag
  };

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

  // ----------------------------------------------------------------------
  // Beat selection
  // ----------------------------------------------------------------------
  // A command stays at the head of the ring until its last beat has gone
  // on. An empty ring passes a new command straight through.
  assign head_valid = (ring_count != '0) | write_valid;
  assign head = (ring_count != '0) ? ring_data[read_pointer] : write_command;
  assign beats_left = head.present & ~sent;
  assign beat = BEATS'(first_one(64'(beats_left)));
  assign last_beat = (beats_left & ~beat) == '0;

  assign beat_data = ({32{beat[0]}} & {3'b000, head.first}) |
                     ({32{beat[1]}} & {1'b0, head.first_tag, CMD_TAG}) |
                     ({32{beat[2]}} & {3'b000, head.second}) |
                     ({32{beat[3]}} & {1'b0, head.tag, CMD_TAG}) |
                     ({32{beat[4]}} & {1'b0, head.victim_tag, CMD_VICTIM_TAG});

  // ----------------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------------
  // A beat moves on whenever the skid register is empty. The ready at the
  // port only loads the port register and keeps or clears the skid
  // register, so no port path reaches the ring or the beat selection.
  logic                    skid_valid;
  logic [31:0]             skid_data;
  logic                    out_load;

  assign take = head_valid & ~skid_valid;
  assign out_load = bank_cmd_ready | ~bank_cmd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_cmd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        bank_cmd_valid <= skid_valid | take;
      end
      skid_valid <= bank_cmd_valid & ~bank_cmd_ready & (skid_valid | take);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      bank_cmd_data <= skid_valid ? skid_data : beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= beat_data;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      ring_count <= '0;
    end else begin
      if (take) begin
        sent <= last_beat ? '0 : (sent | beat);
      end
      read_pointer <= read_pointer + POINTER_BITS'(take & last_beat);
      write_pointer <= write_pointer + POINTER_BITS'(write_valid);
      ring_count <= ring_count + COUNT_BITS'(write_valid) - COUNT_BITS'(take & last_beat);
    end
  end

  assign occupancy = ring_count + COUNT_BITS'(bank_cmd_valid) + COUNT_BITS'(skid_valid);

endmodule
