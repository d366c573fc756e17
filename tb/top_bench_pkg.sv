// ----------------------------------------------------------------------
// top_bench_pkg.sv    Message fields, random numbers and failure report
// ----------------------------------------------------------------------

package top_bench_pkg;

  // ======================================================================
  // Run state
  // ======================================================================

  longint cycle;
  int     failures;
  int     checks;
  bit     verbose;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL [%0d] %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE [%0d] %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // ======================================================================
  // Random numbers
  // ======================================================================

  // Own generator, so that a seed gives the same traffic in every simulator.
  int unsigned rng_state = 32'h2545_f491;

  function automatic void seed_rng(int unsigned seed);
    rng_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    if (limit == 0)
      return 0;
    return rand32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  // ======================================================================
  // Codes
  // ======================================================================

  localparam bit [2:0] OP_READ_SHARED = 3'd0;
  localparam bit [2:0] OP_READ_UNIQUE = 3'd1;
  localparam bit [2:0] OP_EVICT_CLEAN = 3'd2;
  localparam bit [2:0] OP_EVICT_DIRTY = 3'd3;

  localparam bit [1:0] PROBE_INVALIDATE = 2'd0;
  localparam bit [1:0] PROBE_DOWNGRADE  = 2'd1;

  localparam bit [1:0] ACK_PROBE      = 2'd0;
  localparam bit [1:0] ACK_COMPLETION = 2'd1;

  localparam bit [1:0] RSP_GRANT_SHARED = 2'd0;
  localparam bit [1:0] RSP_GRANT_UNIQUE = 2'd1;
  localparam bit [1:0] RSP_EVICT_DONE   = 2'd2;

  localparam bit [2:0] BANK_READ       = 3'd0;
  localparam bit [2:0] BANK_WRITE      = 3'd1;
  localparam bit [2:0] BANK_FILL       = 3'd2;
  localparam bit [2:0] BANK_WRITE_ALLOC = 3'd3;
  localparam bit [2:0] BANK_TAG        = 3'd4;
  localparam bit [2:0] BANK_VICTIM_TAG = 3'd5;

  localparam bit [1:0] CLASS_REQUEST  = 2'd0;
  localparam bit [1:0] CLASS_PROBE    = 2'd1;
  localparam bit [1:0] CLASS_RESPONSE = 2'd2;

  // Bits 4:2 of every line address: this filter's place among the die's eight.
  localparam bit [2:0] FILTER_INDEX = 3'd5;

  // ======================================================================
  // Line address
  // ======================================================================

  function automatic bit [41:0] line_address(bit [27:0] tag, bit [8:0] set, int slice);
    return {tag, set, FILTER_INDEX, 2'(slice)};
  endfunction

  function automatic bit [8:0] set_of(bit [41:0] addr);
    return addr[13:5];
  endfunction

  function automatic bit [27:0] tag_of(bit [41:0] addr);
    return addr[41:14];
  endfunction

  // ======================================================================
  // Slice port messages
  // ======================================================================

  typedef struct packed {
    bit [41:0] addr;
    bit [2:0]  op;
    bit [3:0]  agent;
    bit [7:0]  txn;
  } request_t;

  function automatic bit [95:0] pack_request(request_t r);
    bit [95:0] data;
    data = '0;
    data[41:0]  = r.addr;
    data[44:42] = r.op;
    data[48:45] = r.agent;
    data[56:49] = r.txn;
    return data;
  endfunction

  typedef struct packed {
    bit [41:0] addr;
    bit [1:0]  kind;
    bit [11:0] targets;
    bit [5:0]  entry;
    bit        bcast;
  } probe_t;

  function automatic probe_t unpack_probe(bit [95:0] data);
    probe_t p;
    p.addr    = data[41:0];
    p.kind    = data[43:42];
    p.targets = data[55:44];
    p.entry   = data[61:56];
    p.bcast   = data[62];
    return p;
  endfunction

  function automatic bit [63:0] pack_ack(bit [1:0] kind, bit [5:0] entry, bit [3:0] agent,
                                         bit [41:0] addr);
    bit [63:0] data;
    data = '0;
    data[1:0]   = kind;
    data[7:2]   = entry;
    data[11:8]  = agent;
    data[53:12] = addr;
    return data;
  endfunction

  typedef struct packed {
    bit [1:0]  kind;
    bit [5:0]  entry;
    bit [3:0]  agent;
    bit [7:0]  txn;
    bit [41:0] addr;
    bit        error;
  } response_t;

  function automatic response_t unpack_response(bit [63:0] data);
    response_t r;
    r.kind  = data[1:0];
    r.entry = data[7:2];
    r.agent = data[11:8];
    r.txn   = data[19:12];
    r.addr  = data[61:20];
    r.error = data[62];
    return r;
  endfunction

  function automatic bit [31:0] bank_first_beat(bit [2:0] op, bit [8:0] set, bit [3:0] way,
                                                bit [3:0] agent, bit [7:0] txn, bit victim);
    bit [31:0] beat;
    beat = '0;
    beat[2:0]   = op;
    beat[11:3]  = set;
    beat[15:12] = way;
    beat[19:16] = agent;
    beat[27:20] = txn;
    beat[28]    = victim;
    return beat;
  endfunction

  function automatic bit [31:0] bank_tag_beat(bit [2:0] op, bit [27:0] tag);
    bit [31:0] beat;
    beat = '0;
    beat[2:0]  = op;
    beat[30:3] = tag;
    return beat;
  endfunction

  // ======================================================================
  // Flit slots
  // ======================================================================

  typedef struct packed {
    bit        valid;
    bit [1:0]  cls;
    bit [1:0]  slice;
    bit [41:0] addr;
    bit [1:0]  kind;
    bit [2:0]  op;
    bit [1:0]  die;
    bit [3:0]  mask;
    bit [7:0]  probe;
    bit        bcast;
    bit [3:0]  agent;
    bit        victim;
    bit [5:0]  entry;
    bit [7:0]  txn;
    bit        error;
    bit        reserved_clear;
  } slot_t;

  function automatic bit [127:0] pack_remote_request(int slice, bit [41:0] addr, bit [2:0] op,
                                                     bit [1:0] die, bit [7:0] txn);
    bit [127:0] s;
    s = '0;
    s[0]     = 1'b1;
    s[2:1]   = CLASS_REQUEST;
    s[4:3]   = 2'(slice);
    s[46:5]  = addr;
    s[49:47] = op;
    s[51:50] = die;
    s[59:52] = txn;
    return s;
  endfunction

  function automatic bit [127:0] pack_probe_ack(int slice, bit [41:0] addr, bit [1:0] die,
                                                bit [7:0] probe);
    bit [127:0] s;
    s = '0;
    s[0]     = 1'b1;
    s[2:1]   = CLASS_RESPONSE;
    s[4:3]   = 2'(slice);
    s[46:5]  = addr;
    s[48:47] = ACK_PROBE;
    s[50:49] = die;
    s[58:51] = probe;
    return s;
  endfunction

  function automatic bit [127:0] pack_completion_ack(int slice, bit [41:0] addr, bit [1:0] die,
                                                     bit [5:0] entry);
    bit [127:0] s;
    s = '0;
    s[0]     = 1'b1;
    s[2:1]   = CLASS_RESPONSE;
    s[4:3]   = 2'(slice);
    s[46:5]  = addr;
    s[48:47] = ACK_COMPLETION;
    s[50:49] = die;
    s[56:51] = entry;
    return s;
  endfunction

  // Decode a slot sent by the filter: a probe or a response.
  function automatic slot_t unpack_sent_slot(bit [127:0] s);
    slot_t d;
    d = '0;
    d.valid = s[0];
    d.cls   = s[2:1];
    d.slice = s[4:3];
    d.addr  = s[46:5];
    d.kind  = s[48:47];
    if (d.cls == CLASS_PROBE) begin
      d.mask           = s[52:49];
      d.probe          = s[60:53];
      d.bcast          = s[61];
      d.agent          = s[65:62];
      d.txn            = s[73:66];
      d.victim         = s[74];
      d.reserved_clear = (s[127:75] == '0);
    end else begin
      d.entry          = s[54:49];
      d.die            = s[56:55];
      d.txn            = s[64:57];
      d.error          = s[65];
      d.reserved_clear = (s[127:66] == '0);
    end
    return d;
  endfunction

  // ======================================================================
  // Registers
  // ======================================================================

  localparam bit [11:0] REG_ID      = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS  = 12'h008;
  localparam bit [11:0] REG_ERROR   = 12'h00C;
  localparam bit [11:0] REG_SLICE0  = 12'h010;
  localparam bit [11:0] REG_STRAY   = 12'h020;

  localparam bit [31:0] ID_VALUE = 32'h5046_0001;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    bit        done;
    bit [1:0]  resp;
    bit [31:0] data;
    longint    address_cycle;
    longint    response_valid_cycle;
    longint    response_cycle;
  } axi_result_t;

  function automatic bit [11:0] slice_errors_address(int slice);
    return REG_SLICE0 + 12'(4 * slice);
  endfunction

endpackage
