// ----------------------------------------------------------------------
// pf_slice_pkg.sv    Slice types, message fields and SECDED code
// ----------------------------------------------------------------------

package pf_slice_pkg;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------
  localparam int ADDR_BITS     = 42;
  localparam int TAG_BITS      = 28;
  localparam int SET_BITS      = 9;
  localparam int AGENTS        = 12;
  localparam int WAYS          = 14;
  localparam int ENTRIES       = 24;
  localparam int ENTRY_BITS    = 42;
  localparam int WAY_BITS      = 30;
  localparam int REPL_BITS     = 38;
  localparam int CB_ENTRIES    = 64;
  localparam int CB_INDEX_BITS = 6;
  localparam int GROUP_BITS    = 63;
  localparam int WORD_BITS     = 126;

  // ----------------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------------
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED  = 2'd1;
  localparam logic [1:0] STATE_UNIQUE  = 2'd2;

  localparam logic PROBE_INVALIDATE = 1'b0;
  localparam logic PROBE_DOWNGRADE  = 1'b1;

  localparam logic [1:0] RSP_GRANT_SHARED = 2'd0;
  localparam logic [1:0] RSP_GRANT_UNIQUE = 2'd1;
  localparam logic [1:0] RSP_EVICT_DONE   = 2'd2;

  localparam logic [1:0] ACK_PROBE      = 2'd0;
  localparam logic [1:0] ACK_COMPLETION = 2'd1;

  localparam logic [2:0] CMD_READ        = 3'd0;
  localparam logic [2:0] CMD_WRITE       = 3'd1;
  localparam logic [2:0] CMD_FILL        = 3'd2;
  localparam logic [2:0] CMD_WRITE_ALLOC = 3'd3;
  localparam logic [2:0] CMD_TAG         = 3'd4;
  localparam logic [2:0] CMD_VICTIM_TAG  = 3'd5;
  localparam logic [2:0] CMD_MEMORY_WRITE = 3'd6;

  // ----------------------------------------------------------------------
  // Internal records
  // ----------------------------------------------------------------------
  // Bit 1 of a request op marks an eviction, bit 0 a read unique or a dirty
  // eviction, and bit 2 a reserved code.
  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [2:0]           op;
    logic [3:0]           agent;
    logic [7:0]           txn;
    logic                 remote;
  } request_t;

  typedef struct packed {
    logic                 dirty;
    logic                 valid;
    logic [TAG_BITS-1:0]  tag;
  } way_t;

  typedef struct packed {
    logic [AGENTS-1:0]    presence;
    logic [1:0]           state;
    logic [TAG_BITS-1:0]  tag;
  } entry_t;

  // Lookup result handed from a bank to the shared output units. A lookup
  // sends at most two data-bank commands and two probes on each probe port:
  // the directory victim's, then the request's own.
  typedef struct packed {
    logic                     valid;
    logic                     completed;
    request_t                 request;
    logic                     read_held;
    logic [CB_INDEX_BITS-1:0] read_entry;
    logic                     rsp_now;
    logic [1:0]               rsp_kind;
    logic                     rsp_error;
    logic                     rsp_deferred;
    logic                     dir_valid;
    logic                     set_held;
    logic [4:0]               dir_index;
    logic                     probe_valid;
    logic                     probe_kind;
    logic                     probe_bcast;
    logic [AGENTS-1:0]        probe_targets;
    logic                     victim_valid;
    logic [AGENTS-1:0]        victim_targets;
    logic [TAG_BITS-1:0]      victim_tag;
    logic                     victim_cmd_valid;
    logic                     victim_cmd_memory;
    logic [3:0]               victim_cmd_way;
    logic [3:0]               victim_cmd_agent;
    logic                     cmd_valid;
    logic [2:0]               cmd_op;
    logic [3:0]               cmd_way;
    logic [3:0]               cmd_agent;
    logic                     cmd_victim;
    logic [TAG_BITS-1:0]      cmd_victim_tag;
  } decision_t;

  // ----------------------------------------------------------------------
  // SECDED over 63 data bits
  // ----------------------------------------------------------------------
  // Data bit i sits at code position i + 3, plus one for every power of two
  // that the positions below it skip.
  function automatic int unsigned data_position(int unsigned index);
    int unsigned position;
    position = index + 3;
    if (index >= 1) position++;
    if (index >= 4) position++;
    if (index >= 11) position++;
    if (index >= 26) position++;
    if (index >= 57) position++;
    return position;
  endfunction

  function automatic logic [GROUP_BITS-1:0] check_mask(int unsigned bit_index);
    logic [GROUP_BITS-1:0] mask;
    for (int unsigned i = 0; i < GROUP_BITS; i++) begin
      mask[i] = ((data_position(i) >> bit_index) & 1) != 0;
    end
    return mask;
  endfunction

  // Bit 7 is the parity of the data and the seven check bits, taken here
  // straight from the data bits whose positions have an even weight.
  function automatic logic [GROUP_BITS-1:0] parity_mask();
    logic [GROUP_BITS-1:0] mask;
    for (int unsigned i = 0; i < GROUP_BITS; i++) begin
      mask[i] = ~^(7'(data_position(i)));
    end
    return mask;
  endfunction

  function automatic logic [7:0] secded_code(logic [GROUP_BITS-1:0] data);
    logic [7:0] code;
    for (int unsigned k = 0; k < 7; k++) begin
      code[k] = ^(data & check_mask(k));
    end
    code[7] = ^(data & parity_mask());
    return code;
  endfunction

  // Codes of both groups of a directory word
  function automatic logic [15:0] word_code(logic [WORD_BITS-1:0] word);
    return {secded_code(word[WORD_BITS-1:GROUP_BITS]), secded_code(word[GROUP_BITS-1:0])};
  endfunction

  // Overall parity above the syndrome
  function automatic logic [7:0] secded_syndrome(logic [GROUP_BITS-1:0] data, logic [7:0] code);
    logic [7:0] result;
    for (int unsigned k = 0; k < 7; k++) begin
      result[k] = code[k] ^ (^(data & check_mask(k)));
    end
    result[7] = (^data) ^ (^code);
    return result;
  endfunction

  // One bit in error, with the syndrome naming a position that exists
  function automatic logic syndrome_correctable(logic [7:0] syndrome);
    return syndrome[7] & (syndrome[6:0] <= 7'd70);
  endfunction

  function automatic logic syndrome_uncorrectable(logic [7:0] syndrome);
    return (~syndrome[7] & (syndrome[6:0] != 7'd0)) | (syndrome[7] & (syndrome[6:0] > 7'd70));
  endfunction

  // Flip mask over {code, data} for a correctable syndrome
  function automatic logic [70:0] correction_mask(logic [7:0] syndrome);
    logic [70:0] mask;
    mask = '0;
    for (int unsigned i = 0; i < GROUP_BITS; i++) begin
      mask[i] = (syndrome[6:0] == 7'(data_position(i)));
    end
    for (int unsigned k = 0; k < 7; k++) begin
      mask[GROUP_BITS + k] = (syndrome[6:0] == 7'(1 << k));
    end
    mask[GROUP_BITS + 7] = (syndrome[6:0] == 7'd0);
    return mask & {71{syndrome_correctable(syndrome)}};
  endfunction

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------
  function automatic logic [AGENTS-1:0] agent_bit(logic [3:0] agent);
    logic [AGENTS-1:0] vector;
    for (int unsigned a = 0; a < AGENTS; a++) begin
      vector[a] = (agent == 4'(a));
    end
    return vector;
  endfunction

  // Lowest set bit of a vector, as a vector. The bits at and below each
  // position are gathered in six steps, so the depth grows with the log of
  // the width.
  function automatic logic [63:0] first_one(logic [63:0] candidates);
    logic [63:0] seen;
    seen = candidates;
    for (int unsigned shift = 1; shift < 64; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
    return candidates & ~(seen << 1);
  endfunction

  // Index of the set bit of a one-hot vector
  function automatic logic [5:0] one_hot_index(logic [63:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int unsigned i = 0; i < 64; i++) begin
      index = index | ({6{one_hot[i]}} & 6'(i));
    end
    return index;
  endfunction

  // Number of the agent in a vector with one bit set
  function automatic logic [3:0] agent_number(logic [AGENTS-1:0] vector);
    logic [3:0] number;
    number = '0;
    for (int unsigned a = 0; a < AGENTS; a++) begin
      number = number | ({4{vector[a]}} & 4'(a));
    end
    return number;
  endfunction

endpackage
