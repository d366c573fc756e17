// ----------------------------------------------------------------------
// pf_d2d_receive.sv    Receive port, buffers and credit return
// ----------------------------------------------------------------------

module pf_d2d_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,

  input  logic         phy_rx_valid,
  // No received message has a field above slot bit 59.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] phy_rx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   phy_rx_credit,

  output logic         request_valid,
  output logic [54:0]  request_message,
  input  logic         request_pop,

  output logic         ack_valid,
  output logic [55:0]  ack_message,
  input  logic         ack_pop
);

  localparam int         DEPTH          = 4;
  localparam logic [1:0] CLASS_REQUEST  = 2'd0;
  localparam logic [1:0] CLASS_RESPONSE = 2'd2;

  logic                 rx_valid_q;
  logic [1:0][59:0]     rx_data_q;
  logic [59:0]          slot_0;
  logic [59:0]          slot_1;
  logic [1:0]           slot_valid;
  logic [1:0]           flit_class;
  logic                 push_request;
  logic                 push_ack;
  logic [1:0][54:0]     request_slots;
  logic [1:0][55:0]     ack_slots;
  logic [1:0]           request_freed;
  logic [1:0]           ack_freed;
  logic [2:0]           request_owed;
  logic [2:0]           ack_owed;
  logic                 request_credit;
  logic                 ack_credit;

  // Receive port registers
  // Loaded on every edge and without reset, so that nothing stands
  // between the PHY pins and these flops. The PHY keeps rx_valid low
  // in reset, and the buffers behind ignore it while the core is reset.
  always_ff @(posedge clk) begin
    rx_valid_q <= phy_rx_valid;
    rx_data_q  <= {phy_rx_data[187:128], phy_rx_data[59:0]};
  end

  // Flit decode
  assign slot_0     = rx_data_q[0];
  assign slot_1     = rx_data_q[1];
  assign slot_valid = {slot_1[0], slot_0[0]};
  assign flit_class = slot_0[0] ? slot_0[2:1] : slot_1[2:1];

  assign push_request = rx_valid_q && (flit_class == CLASS_REQUEST);
  assign push_ack     = rx_valid_q && (flit_class == CLASS_RESPONSE);

  assign request_slots[0] = slot_0[59:5];
  assign request_slots[1] = slot_1[59:5];
  assign ack_slots[0]     = slot_0[58:3];
  assign ack_slots[1]     = slot_1[58:3];

  // Buffers
  pf_rx_queue #(
    .WIDTH (55),
    .DEPTH (DEPTH)
  ) u_request_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (push_request),
    .push_slot_valid (slot_valid),
    .push_slot_data  (request_slots),
    .head_valid      (request_valid),
    .head_data       (request_message),
    .pop             (request_pop),
    .freed           (request_freed)
  );

  pf_rx_queue #(
    .WIDTH (56),
    .DEPTH (DEPTH)
  ) u_ack_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (push_ack),
    .push_slot_valid (slot_valid),
    .push_slot_data  (ack_slots),
    .head_valid      (ack_valid),
    .head_data       (ack_message),
    .pop             (ack_pop),
    .freed           (ack_freed)
  );

  // Credit return
  // Every buffer is owed to the partner from reset, and credits are
  // returned only once the top is open.
  assign request_credit = open && (request_owed != '0);
  assign ack_credit     = open && (ack_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_owed  <= 3'(DEPTH);
      ack_owed      <= 3'(DEPTH);
      phy_rx_credit <= 2'b00;
    end else begin
      request_owed  <= request_owed + {1'b0, request_freed} - {2'd0, request_credit};
      ack_owed      <= ack_owed + {1'b0, ack_freed} - {2'd0, ack_credit};
      phy_rx_credit <= {ack_credit, request_credit};
    end
  end

endmodule
