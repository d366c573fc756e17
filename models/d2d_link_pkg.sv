// ----------------------------------------------------------------------
// d2d_link_pkg.sv    Link partner's side of the PHY model
// ----------------------------------------------------------------------

package d2d_link_pkg;

  typedef logic [255:0] flit_t;

  // Flits
  // The model appends every flit that the top sends to tx_flits, and
  // delivers the flits of rx_flits on rx_data, one a cycle, oldest first.
  flit_t tx_flits[$];
  flit_t rx_flits[$];

  // Credits
  // Each entry of tx_credits is pulsed on tx_credit for one cycle (bit 0
  // probe class, bit 1 response class). rx_credit_count counts the top's
  // rx_credit pulses since power-up (0 request class, 1 response class).
  logic [1:0]  tx_credits[$];
  int unsigned rx_credit_count[2];

  // Link state
  // While the PHY is in reset nothing is delivered and nothing is taken,
  // but the queues keep what the partner put in them. A partner that drops
  // its credits and transactions with the link clears them itself.
  bit          in_reset = 1'b1;
  int unsigned link_resets;

endpackage
