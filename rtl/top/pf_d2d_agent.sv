// ----------------------------------------------------------------------
// pf_d2d_agent.sv    Die-to-die agent between the slices and the PHY
// ----------------------------------------------------------------------

module pf_d2d_agent (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             open,

  output logic [3:0]       slice_req_valid,
  input  logic [3:0]       slice_req_ready,
  output logic [54:0]      slice_req_data,
  input  logic [3:0]       slice_probe_valid,
  output logic [3:0]       slice_probe_ready,
  input  logic [3:0][67:0] slice_probe_data,
  output logic [3:0]       slice_ack_valid,
  input  logic [3:0]       slice_ack_ready,
  output logic [50:0]      slice_ack_data,
  input  logic [3:0]       slice_rsp_valid,
  output logic [3:0]       slice_rsp_ready,
  input  logic [3:0][62:0] slice_rsp_data,

  output logic [255:0]     phy_tx_data,
  output logic             phy_tx_valid,
  input  logic [1:0]       phy_tx_credit,
  input  logic [255:0]     phy_rx_data,
  input  logic             phy_rx_valid,
  output logic [1:0]       phy_rx_credit,

  output logic             stray,
  output logic             link_up
);

  logic        request_valid;
  logic [54:0] request_message;
  logic        request_pop;
  logic        ack_valid;
  logic [55:0] ack_message;
  logic        ack_pop;
  logic        probe_push;
  logic [71:0] probe_message;
  logic        probe_full;
  logic        response_push;
  logic [62:0] response_message;
  logic        response_full;
  logic        lookup_read;
  logic [3:0]  probe_sent;
  logic [7:0]  lookup_index;
  logic        lookup_ready;
  logic [7:0]  lookup_txn;

  // Receive side
  pf_d2d_receive u_receive (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .open            (open),
    .phy_rx_valid    (phy_rx_valid),
    .phy_rx_data     (phy_rx_data),
    .phy_rx_credit   (phy_rx_credit),
    .request_valid   (request_valid),
    .request_message (request_message),
    .request_pop     (request_pop),
    .ack_valid       (ack_valid),
    .ack_message     (ack_message),
    .ack_pop         (ack_pop)
  );

  // Remote requests and their responses
  pf_remote_table u_remote_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_message  (request_message),
    .request_pop      (request_pop),
    .slice_req_valid  (slice_req_valid),
    .slice_req_ready  (slice_req_ready),
    .slice_req_data   (slice_req_data),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_ready  (slice_rsp_ready),
    .slice_rsp_data   (slice_rsp_data),
    .response_push    (response_push),
    .response_message (response_message),
    .response_full    (response_full),
    .probe_valid      (slice_probe_valid),
    .probe_taken      (probe_sent),
    .lookup_read      (lookup_read),
    .lookup_index     (lookup_index),
    .lookup_ready     (lookup_ready),
    .lookup_txn       (lookup_txn)
  );

  // Probes and their acknowledgements
  pf_probe_table u_probe_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slice_probe_valid (slice_probe_valid),
    .slice_probe_ready (slice_probe_ready),
    .slice_probe_data  (slice_probe_data),
    .lookup_read       (lookup_read),
    .lookup_index      (lookup_index),
    .lookup_ready      (lookup_ready),
    .lookup_txn        (lookup_txn),
    .probe_push        (probe_push),
    .probe_message     (probe_message),
    .probe_full        (probe_full),
    .probe_sent        (probe_sent),
    .ack_valid         (ack_valid),
    .ack_message       (ack_message),
    .ack_pop           (ack_pop),
    .slice_ack_valid   (slice_ack_valid),
    .slice_ack_ready   (slice_ack_ready),
    .slice_ack_data    (slice_ack_data),
    .stray             (stray)
  );

  // Transmit side
  pf_d2d_transmit u_transmit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .probe_push       (probe_push),
    .probe_message    (probe_message),
    .probe_full       (probe_full),
    .response_push    (response_push),
    .response_message (response_message),
    .response_full    (response_full),
    .phy_tx_credit    (phy_tx_credit),
    .phy_tx_valid     (phy_tx_valid),
    .phy_tx_data      (phy_tx_data),
    .link_up          (link_up)
  );

endmodule
