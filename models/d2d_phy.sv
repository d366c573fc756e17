// ----------------------------------------------------------------------
// d2d_phy.sv    Behavioural model of the die-to-die PHY
// ----------------------------------------------------------------------

module d2d_phy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  output logic [1:0]   tx_credit,
  output logic [255:0] rx_data,
  output logic         rx_valid,
  input  logic [1:0]   rx_credit
);

  logic         rx_valid_q;
  logic [255:0] rx_data_q;
  logic [1:0]   tx_credit_q;

  // The outputs are low whenever the PHY is held in reset.
  assign rx_valid  = (rst_n === 1'b1) ? rx_valid_q : 1'b0;
  assign rx_data   = (rst_n === 1'b1) ? rx_data_q : '0;
  assign tx_credit = (rst_n === 1'b1) ? tx_credit_q : 2'b00;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (!d2d_link_pkg::in_reset) begin
        d2d_link_pkg::link_resets++;
      end
      d2d_link_pkg::in_reset = 1'b1;
      rx_valid_q  <= 1'b0;
      rx_data_q   <= '0;
      tx_credit_q <= 2'b00;
    end else begin
      d2d_link_pkg::in_reset = 1'b0;

      // Transmit
      if (tx_valid === 1'b1) begin
        d2d_link_pkg::tx_flits.push_back(tx_data);
      end

      // Credits returned by the top
      if (rx_credit[0] === 1'b1) begin
        d2d_link_pkg::rx_credit_count[0]++;
      end
      if (rx_credit[1] === 1'b1) begin
        d2d_link_pkg::rx_credit_count[1]++;
      end

      // Receive
      if (d2d_link_pkg::rx_flits.size() != 0) begin
        rx_valid_q <= 1'b1;
        rx_data_q  <= d2d_link_pkg::rx_flits.pop_front();
      end else begin
        rx_valid_q <= 1'b0;
      end

      // Credits granted by the partner
      if (d2d_link_pkg::tx_credits.size() != 0) begin
        tx_credit_q <= d2d_link_pkg::tx_credits.pop_front();
      end else begin
        tx_credit_q <= 2'b00;
      end
    end
  end

endmodule
