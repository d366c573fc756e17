// ----------------------------------------------------------------------
// pf_clock_reset.sv    Reset synchronizers and the AXI clock gate
// ----------------------------------------------------------------------

module pf_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_axi_n,
  input  logic aclken,
  input  logic scan_en,
  input  logic test_mode,

  output logic core_rst_n,
  output logic axi_clk,
  output logic axi_edge,
  output logic axi_reset,
  output logic phy_rst_n
);

  logic axi_rst_sync_n;
  logic phy_rst_q;

  // Reset synchronizers
  pf_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  pf_sync u_axi_sync (
    .clk (clk),
    .d   (rst_axi_n),
    .q   (axi_rst_sync_n)
  );

  // AXI clock
  // The gate is enabled by the registered phase alone, never by a reset,
  // so that the divided clock runs through every reset and keeps the
  // phase that the die's clock controller gives.
  always_ff @(posedge clk) begin
    axi_edge <= aclken;
  end

  pf_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (axi_edge),
    .test_enable (test_mode || scan_en),
    .gated_clk   (axi_clk)
  );

  // AXI reset
  // Asserted on any core edge, released only on an AXI edge, so that an
  // AXI edge has always sampled it and it leaves reset in phase.
  always_ff @(posedge clk) begin
    axi_reset <= !axi_rst_sync_n || (axi_reset && !axi_edge);
  end

  // PHY reset
  // Forced in test mode after its register, because scan shifts through
  // that register.
  always_ff @(posedge clk) begin
    phy_rst_q <= core_rst_n;
  end

  assign phy_rst_n = phy_rst_q && !test_mode;

endmodule
