// ----------------------------------------------------------------------
// pf_d2d_transmit.sv    Transmit queues, credits and flit packing
// ----------------------------------------------------------------------

module pf_d2d_transmit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         probe_push,
  input  logic [71:0]  probe_message,
  output logic         probe_full,
  input  logic         response_push,
  input  logic [62:0]  response_message,
  output logic         response_full,

  input  logic [1:0]   phy_tx_credit,
  output logic         phy_tx_valid,
  output logic [255:0] phy_tx_data,
  output logic         link_up
);

  localparam logic [1:0] CLASS_PROBE    = 2'd1;
  localparam logic [1:0] CLASS_RESPONSE = 2'd2;

  logic        probe_first_valid;
  logic [71:0] probe_first;
  logic        probe_second_valid;
  logic [71:0] probe_second;
  logic        response_first_valid;
  logic [62:0] response_first;
  logic        response_second_valid;
  logic [62:0] response_second;
  logic [1:0]  credit_q;
  logic [7:0]  probe_credits;
  logic [7:0]  response_credits;
  logic [7:0]  probe_credits_next;
  logic [7:0]  response_credits_next;
  logic        probe_credit_held;
  logic        response_credit_held;
  logic        send_response;
  logic        send_probe;
  logic        send;
  logic [1:0]  probe_pop;
  logic [1:0]  response_pop;
  logic [74:0] slot_0;
  logic [74:0] slot_1;
  logic [1:0][74:0] tx_slots;
  logic        tx_valid_q;
  logic        data_clk;

  // Queues
  pf_tx_queue #(
    .WIDTH (72),
    .DEPTH (4)
  ) u_probe_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (probe_push),
    .push_data    (probe_message),
    .full         (probe_full),
    .first_valid  (probe_first_valid),
    .first_data   (probe_first),
    .second_valid (probe_second_valid),
    .second_data  (probe_second),
    .pop_count    (probe_pop)
  );

  pf_tx_queue #(
    .WIDTH (63),
    .DEPTH (4)
  ) u_response_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (response_push),
    .push_data    (response_message),
    .full         (response_full),
    .first_valid  (response_first_valid),
    .first_data   (response_first),
    .second_valid (response_second_valid),
    .second_data  (response_second),
    .pop_count    (response_pop)
  );

  // Class choice, responses first
  assign send_response = response_first_valid && response_credit_held;
  assign send_probe    = !send_response && probe_first_valid && probe_credit_held;
  assign send          = send_response || send_probe;
  assign response_pop  = send_response ? (response_second_valid ? 2'd2 : 2'd1) : 2'd0;
  assign probe_pop     = send_probe ? (probe_second_valid ? 2'd2 : 2'd1) : 2'd0;

  // Slot packing
  // A queue entry holds the message from slot bit 5 up and the slice in
  // its two low bits. No message reaches past slot bit 74.
  always_comb begin
    if (send_response) begin
      slot_0 = {9'd0, response_first[62:2], response_first[1:0], CLASS_RESPONSE, 1'b1};
      slot_1 = {9'd0, response_second[62:2], response_second[1:0], CLASS_RESPONSE, response_second_valid};
    end else begin
      slot_0 = {probe_first[71:2], probe_first[1:0], CLASS_PROBE, 1'b1};
      slot_1 = {probe_second[71:2], probe_second[1:0], CLASS_PROBE, probe_second_valid};
    end
  end

  // Credits from the partner, registered on arrival
  always_ff @(posedge clk) begin
    credit_q <= phy_tx_credit;
  end

  // A flag per class says that at least one credit is held, so that the
  // class choice does not wait for a compare of the count.
  assign probe_credits_next    = probe_credits + {7'd0, credit_q[0]} - {7'd0, send_probe};
  assign response_credits_next = response_credits + {7'd0, credit_q[1]} - {7'd0, send_response};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_credits        <= '0;
      response_credits     <= '0;
      probe_credit_held    <= 1'b0;
      response_credit_held <= 1'b0;
      link_up              <= 1'b0;
    end else begin
      probe_credits        <= probe_credits_next;
      response_credits     <= response_credits_next;
      probe_credit_held    <= (probe_credits_next != '0);
      response_credit_held <= (response_credits_next != '0);
      if (credit_q != 2'b00) begin
        link_up <= 1'b1;
      end
    end
  end

  // Transmit port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= send;
    end
  end

  pf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      tx_slots <= '0;
    end else begin
      tx_slots <= {slot_1, slot_0};
    end
  end

  // Reserved slot bits are tied to zero rather than registered.
  assign phy_tx_data = {53'd0, tx_slots[1], 53'd0, tx_slots[0]};

  // Scan shifts through the valid register, so test mode forces the pin.
  assign phy_tx_valid = tx_valid_q && !test_mode;

endmodule
