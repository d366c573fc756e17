// ----------------------------------------------------------------------
// pf_req_queue.sv    Request queue, wait rules and issue order
// ----------------------------------------------------------------------

module pf_req_queue
  import pf_slice_pkg::*;
#(
  parameter int DEPTH        = 12,
  parameter int LOOKUP_BANKS = 2,
  parameter int INDEX_BITS   = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     open,

  // Request ports, each landing straight in a queue entry
  input  logic                     mesh_req_valid,
  output logic                     mesh_req_ready,
  input  logic [56:0]              mesh_req_data,
  input  logic                     d2d_req_valid,
  output logic                     d2d_req_ready,
  input  logic [56:0]              d2d_req_data,

  // Issue
  input  logic [LOOKUP_BANKS-1:0]  slot_free,
  input  logic                     outputs_free,
  input  logic                     entries_free,
  output logic                     issue_valid,
  output logic [LOOKUP_BANKS-1:0]  issue_bank,
  output request_t                 issue_request,
  output logic                     issue_malformed,
  output logic [INDEX_BITS-1:0]    issue_index,

  // Lookup stopped by a held address
  input  logic                     kill_valid,
  input  logic [INDEX_BITS-1:0]    kill_index,
  input  logic [CB_INDEX_BITS-1:0] kill_entry,

  // Lookup finished or to be repeated
  input  logic                     finish_valid,
  input  logic [INDEX_BITS-1:0]    finish_index,
  input  logic                     finish_retry,

  input  logic [CB_ENTRIES-1:0]    released,
  input  logic                     freed
);

  // ----------------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------------
  logic [DEPTH-1:0]         valid;
  logic [DEPTH-1:0]         issued;
  logic [DEPTH-1:0]         wait_held;
  logic [DEPTH-1:0]         wait_full;
  logic [CB_INDEX_BITS-1:0] held_entry [DEPTH];
  request_t                 request [DEPTH];
  logic [DEPTH-1:0]         older [DEPTH];

  logic [3:0]               release_history;

  // ----------------------------------------------------------------------
  // Arrival
  // ----------------------------------------------------------------------
  logic [DEPTH-1:0]         mesh_slot;
  logic [DEPTH-1:0]         d2d_slot;
  logic [DEPTH-1:0]         mesh_take;
  logic [DEPTH-1:0]         d2d_take;
  logic [DEPTH-1:0]         take;
  request_t                 mesh_request;
  request_t                 d2d_request;

  logic [DEPTH-1:0]         free;
  logic [DEPTH-1:0]         free_reversed;
  logic [DEPTH-1:0]         highest_reversed;

  // The mesh request takes the lowest free entry and the remote one the
  // highest, so both can arrive in one cycle.
  assign free = ~valid;
  assign mesh_slot = DEPTH'(first_one(64'(free)));

  for (genvar i = 0; i < DEPTH; i++) begin : g_reverse
    assign free_reversed[i] = free[DEPTH-1-i];
    assign d2d_slot[i] = highest_reversed[DEPTH-1-i];
  end

  assign highest_reversed = DEPTH'(first_one(64'(free_reversed)));

  // A ready port's slot loads the port data whether or not the valid is
  // high, and only the entry valid bits see the valid. Nothing of a free
  // entry but its valid bit is read, so the request registers, their clock
  // gates, the age matrix and the entry flags stay off the valid's path.
  assign mesh_take = mesh_slot & {DEPTH{mesh_req_ready}};
  assign d2d_take = d2d_slot & {DEPTH{d2d_req_ready}};
  assign take = mesh_take | d2d_take;

  assign mesh_request = '{addr: mesh_req_data[41:0], op: mesh_req_data[44:42],
                          agent: mesh_req_data[48:45], txn: mesh_req_data[56:49], remote: 1'b0};
  assign d2d_request = '{addr: d2d_req_data[41:0], op: d2d_req_data[44:42],
                         agent: d2d_req_data[48:45], txn: d2d_req_data[56:49], remote: 1'b1};

  // ----------------------------------------------------------------------
  // Readiness
  // ----------------------------------------------------------------------
  // Both ports may deliver in any cycle in which they are ready, so the
  // ready for the next cycle assumes that they do.
  logic [INDEX_BITS:0]      free_count;
  logic [INDEX_BITS+1:0]    free_later;
  logic                     ready_next;
  logic                     mesh_ready_held;
  logic                     d2d_ready_held;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free_count = free_count + {{INDEX_BITS{1'b0}}, ~valid[i]};
    end
  end

  assign free_later = {1'b0, free_count} - {{INDEX_BITS{1'b0}}, mesh_ready_held, 1'b0} +
                      {{(INDEX_BITS+1){1'b0}}, finish_valid & ~finish_retry};
  assign ready_next = open & (free_later >= (INDEX_BITS+2)'(2)) & ~free_later[INDEX_BITS+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_ready_held <= 1'b0;
      d2d_ready_held <= 1'b0;
    end else begin
      mesh_ready_held <= ready_next;
      d2d_ready_held <= ready_next;
    end
  end

  // The readies fall with rst_n itself, so that no request is taken on the
  // edge that resets the queue.
  assign mesh_req_ready = mesh_ready_held & rst_n;
  assign d2d_req_ready = d2d_ready_held & rst_n;

  // ----------------------------------------------------------------------
  // Eligibility
  // ----------------------------------------------------------------------
  logic [DEPTH-1:0]         malformed;
  logic [DEPTH-1:0]         set_blocked;
  logic [DEPTH-1:0]         eligible;
  logic [DEPTH-1:0]         pick;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      malformed[i] = request[i].op[2] |
                     (request[i].remote ? ((request[i].agent < 4'd8) | (request[i].agent > 4'd11)) :
                                          (request[i].agent > 4'd7));
    end
  end

  // Requests to one set are looked up in arrival order
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      set_blocked[i] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i) begin
          set_blocked[i] = set_blocked[i] |
                           (valid[j] & older[i][j] & ~malformed[j] &
                            (request[j].addr[13:5] == request[i].addr[13:5]));
        end
      end
      set_blocked[i] = set_blocked[i] & ~malformed[i];
    end
  end

  // Only a read takes conflict buffer entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_eligible
    logic bank;
    logic needs_entries;

    assign bank = (LOOKUP_BANKS == 2) ? request[i].addr[5] : 1'b0;
    assign needs_entries = ~request[i].op[1] & ~malformed[i];
    assign eligible[i] = valid[i] & ~issued[i] & ~wait_held[i] & ~wait_full[i] & ~set_blocked[i] &
                         slot_free[bank] & outputs_free & (entries_free | ~needs_entries);
  end

  // Oldest eligible request
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = eligible[i] & ((eligible & older[i]) == '0);
    end
  end

  always_comb begin
    issue_request = '0;
    issue_malformed = 1'b0;
    issue_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_request = issue_request | ({$bits(request_t){pick[i]}} & request[i]);
      issue_malformed = issue_malformed | (pick[i] & malformed[i]);
      issue_index = issue_index | ({INDEX_BITS{pick[i]}} & INDEX_BITS'(i));
    end
  end

  assign issue_valid = (pick != '0);

  always_comb begin
    issue_bank = '0;
    if (LOOKUP_BANKS == 2) begin
      issue_bank[LOOKUP_BANKS-1] = issue_valid & issue_request.addr[5];
      issue_bank[0] = issue_valid & ~issue_request.addr[5];
    end else begin
      issue_bank[0] = issue_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Entry registers
  // ----------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    request_t entry_request;
    logic kill_here;
    logic finish_here;
    logic valid_kept;

    assign kill_here = kill_valid & (kill_index == INDEX_BITS'(i));
    assign finish_here = finish_valid & (finish_index == INDEX_BITS'(i));

    pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (take[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_request <= mesh_take[i] ? mesh_request : d2d_request;
    end

    assign request[i] = entry_request;

    // Entry valid, with the port valids in its last gate. The takes carry
    // rst_n through the readies.
    assign valid_kept = rst_n & valid[i] & ~(finish_here & ~finish_retry);

    always_ff @(posedge clk) begin
      valid[i] <= valid_kept | (mesh_take[i] & mesh_req_valid) | (d2d_take[i] & d2d_req_valid);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued[i] <= 1'b0;
        wait_held[i] <= 1'b0;
        wait_full[i] <= 1'b0;
      end else if (take[i]) begin
        issued[i] <= 1'b0;
        wait_held[i] <= 1'b0;
        wait_full[i] <= 1'b0;
      end else begin
        if (pick[i]) begin
          issued[i] <= 1'b1;
        end
        // A release in the cycle of the check arrives here one cycle later
        if (kill_here) begin
          issued[i] <= 1'b0;
          wait_held[i] <= 1'b1;
        end else if (wait_held[i] & released[held_entry[i]]) begin
          wait_held[i] <= 1'b0;
        end
        if (finish_here & ~finish_retry) begin
          issued[i] <= 1'b0;
        end
        // A read with no eligible victim waits for an entry freed by an
        // acknowledgement. One freed since the lookup sampled its holds may
        // already have freed a victim.
        if (finish_here & finish_retry) begin
          issued[i] <= 1'b0;
          wait_full[i] <= ~freed & (release_history == 4'd0);
        end else if (freed) begin
          wait_full[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (kill_here) begin
        held_entry[i] <= kill_entry;
      end
    end

    // A new entry is younger than every valid one, and a mesh request is
    // older than a remote request written in the same cycle. A row or
    // column counts only while both its entries are valid, so a slot taken
    // without a valid rewrites only bits that are not read.
    for (genvar j = 0; j < DEPTH; j++) begin : g_age
      always_ff @(posedge clk) begin
        if (take[i]) begin
          older[i][j] <= valid[j] | (d2d_slot[i] & mesh_slot[j]);
        end else if (take[j]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Release history
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_history <= '0;
    end else begin
      release_history <= {release_history[2:0], freed};
    end
  end

endmodule
