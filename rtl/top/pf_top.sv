// ----------------------------------------------------------------------
// pf_top.sv    Probe filter top: slices, agent, registers, PHY
// ----------------------------------------------------------------------

module pf_top (
  input  logic         clk,
  input  logic         aclken,
  input  logic         rst_n,
  input  logic         rst_axi_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 16 to 19 are stitched in the layout flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  output logic         irq_error,

  input  logic         mesh0_req_valid,
  output logic         mesh0_req_ready,
  input  logic [95:0]  mesh0_req_data,
  output logic         mesh0_probe_valid,
  input  logic         mesh0_probe_ready,
  output logic [95:0]  mesh0_probe_data,
  input  logic         mesh0_rsp_in_valid,
  output logic         mesh0_rsp_in_ready,
  input  logic [63:0]  mesh0_rsp_in_data,
  output logic         mesh0_rsp_out_valid,
  input  logic         mesh0_rsp_out_ready,
  output logic [63:0]  mesh0_rsp_out_data,
  output logic         bank0_cmd_valid,
  input  logic         bank0_cmd_ready,
  output logic [31:0]  bank0_cmd_data,

  input  logic         mesh1_req_valid,
  output logic         mesh1_req_ready,
  input  logic [95:0]  mesh1_req_data,
  output logic         mesh1_probe_valid,
  input  logic         mesh1_probe_ready,
  output logic [95:0]  mesh1_probe_data,
  input  logic         mesh1_rsp_in_valid,
  output logic         mesh1_rsp_in_ready,
  input  logic [63:0]  mesh1_rsp_in_data,
  output logic         mesh1_rsp_out_valid,
  input  logic         mesh1_rsp_out_ready,
  output logic [63:0]  mesh1_rsp_out_data,
  output logic         bank1_cmd_valid,
  input  logic         bank1_cmd_ready,
  output logic [31:0]  bank1_cmd_data,

  input  logic         mesh2_req_valid,
  output logic         mesh2_req_ready,
  input  logic [95:0]  mesh2_req_data,
  output logic         mesh2_probe_valid,
  input  logic         mesh2_probe_ready,
  output logic [95:0]  mesh2_probe_data,
  input  logic         mesh2_rsp_in_valid,
  output logic         mesh2_rsp_in_ready,
  input  logic [63:0]  mesh2_rsp_in_data,
  output logic         mesh2_rsp_out_valid,
  input  logic         mesh2_rsp_out_ready,
  output logic [63:0]  mesh2_rsp_out_data,
  output logic         bank2_cmd_valid,
  input  logic         bank2_cmd_ready,
  output logic [31:0]  bank2_cmd_data,

  input  logic         mesh3_req_valid,
  output logic         mesh3_req_ready,
  input  logic [95:0]  mesh3_req_data,
  output logic         mesh3_probe_valid,
  input  logic         mesh3_probe_ready,
  output logic [95:0]  mesh3_probe_data,
  input  logic         mesh3_rsp_in_valid,
  output logic         mesh3_rsp_in_ready,
  input  logic [63:0]  mesh3_rsp_in_data,
  output logic         mesh3_rsp_out_valid,
  input  logic         mesh3_rsp_out_ready,
  output logic [63:0]  mesh3_rsp_out_data,
  output logic         bank3_cmd_valid,
  input  logic         bank3_cmd_ready,
  output logic [31:0]  bank3_cmd_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  logic             core_rst_n;
  logic [3:0]       slice_rst_n;
  logic             axi_clk;
  logic             axi_edge;
  logic             axi_reset;
  logic             phy_rst_n;
  logic             config_broadcast;
  logic             link_up;
  logic             top_stray;
  logic             open;
  logic [3:0]       status_ready;
  logic [3:0]       status_ce;
  logic [3:0]       status_ue;
  logic [3:0]       status_stray;

  logic [3:0]       d2d_req_valid;
  logic [3:0]       d2d_req_ready;
  logic [95:0]      d2d_req_data [4];
  logic [3:0]       d2d_probe_valid;
  logic [3:0]       d2d_probe_ready;
  logic [95:0]      d2d_probe_data [4];
  logic [3:0]       d2d_rsp_in_valid;
  logic [3:0]       d2d_rsp_in_ready;
  logic [63:0]      d2d_rsp_in_data [4];
  logic [3:0]       d2d_rsp_out_valid;
  logic [3:0]       d2d_rsp_out_ready;
  logic [63:0]      d2d_rsp_out_data [4];

  logic [3:0]       agent_req_valid;
  logic [3:0]       agent_req_ready;
  logic [54:0]      agent_req_data;
  logic [3:0]       agent_probe_valid;
  logic [3:0]       agent_probe_ready;
  logic [3:0][67:0] agent_probe_data;
  logic [3:0]       agent_ack_valid;
  logic [3:0]       agent_ack_ready;
  logic [50:0]      agent_ack_data;
  logic [3:0]       agent_rsp_valid;
  logic [3:0]       agent_rsp_ready;
  logic [3:0][62:0] agent_rsp_data;

  logic             write_request;
  logic [11:0]      write_address;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic             write_mapped;
  logic             read_request;
  logic [11:0]      read_address;
  logic             read_mapped;
  logic [31:0]      read_data;

  logic [255:0]     phy_tx_data;
  logic             phy_tx_valid;
  logic [1:0]       phy_tx_credit;
  logic [255:0]     phy_rx_data;
  logic             phy_rx_valid;
  logic [1:0]       phy_rx_credit;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  pf_clock_reset u_clock_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_axi_n  (rst_axi_n),
    .aclken     (aclken),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .axi_clk    (axi_clk),
    .axi_edge   (axi_edge),
    .axi_reset  (axi_reset),
    .phy_rst_n  (phy_rst_n)
  );

  // Slice resets
  // Each slice has a synchronizer of its own, placed beside its rst_n pin,
  // because the slice gates its readies and valids with rst_n in the cycle
  // it falls and leaves only 150 ps on that pin. All synchronizers are
  // equal, so the slices and the top's own logic reset on the same edge.
  pf_sync u_slice_reset0 (
    .clk (clk),
    .d   (rst_n),
    .q   (slice_rst_n[0])
  );

  pf_sync u_slice_reset1 (
    .clk (clk),
    .d   (rst_n),
    .q   (slice_rst_n[1])
  );

  pf_sync u_slice_reset2 (
    .clk (clk),
    .d   (rst_n),
    .q   (slice_rst_n[2])
  );

  pf_sync u_slice_reset3 (
    .clk (clk),
    .d   (rst_n),
    .q   (slice_rst_n[3])
  );

  // ----------------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------------

  pf_slice u_slice0 (
    .clk                (clk),
    .rst_n              (slice_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .mesh_req_valid     (mesh0_req_valid),
    .mesh_req_ready     (mesh0_req_ready),
    .mesh_req_data      (mesh0_req_data),
    .mesh_probe_valid   (mesh0_probe_valid),
    .mesh_probe_ready   (mesh0_probe_ready),
    .mesh_probe_data    (mesh0_probe_data),
    .mesh_rsp_in_valid  (mesh0_rsp_in_valid),
    .mesh_rsp_in_ready  (mesh0_rsp_in_ready),
    .mesh_rsp_in_data   (mesh0_rsp_in_data),
    .mesh_rsp_out_valid (mesh0_rsp_out_valid),
    .mesh_rsp_out_ready (mesh0_rsp_out_ready),
    .mesh_rsp_out_data  (mesh0_rsp_out_data),
    .d2d_req_valid      (d2d_req_valid[0]),
    .d2d_req_ready      (d2d_req_ready[0]),
    .d2d_req_data       (d2d_req_data[0]),
    .d2d_probe_valid    (d2d_probe_valid[0]),
    .d2d_probe_ready    (d2d_probe_ready[0]),
    .d2d_probe_data     (d2d_probe_data[0]),
    .d2d_rsp_in_valid   (d2d_rsp_in_valid[0]),
    .d2d_rsp_in_ready   (d2d_rsp_in_ready[0]),
    .d2d_rsp_in_data    (d2d_rsp_in_data[0]),
    .d2d_rsp_out_valid  (d2d_rsp_out_valid[0]),
    .d2d_rsp_out_ready  (d2d_rsp_out_ready[0]),
    .d2d_rsp_out_data   (d2d_rsp_out_data[0]),
    .bank_cmd_valid     (bank0_cmd_valid),
    .bank_cmd_ready     (bank0_cmd_ready),
    .bank_cmd_data      (bank0_cmd_data),
    .config_broadcast   (config_broadcast),
    .status_ready       (status_ready[0]),
    .status_ce          (status_ce[0]),
    .status_ue          (status_ue[0]),
    .status_stray       (status_stray[0])
  );

  pf_slice u_slice1 (
    .clk                (clk),
    .rst_n              (slice_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .mesh_req_valid     (mesh1_req_valid),
    .mesh_req_ready     (mesh1_req_ready),
    .mesh_req_data      (mesh1_req_data),
    .mesh_probe_valid   (mesh1_probe_valid),
    .mesh_probe_ready   (mesh1_probe_ready),
    .mesh_probe_data    (mesh1_probe_data),
    .mesh_rsp_in_valid  (mesh1_rsp_in_valid),
    .mesh_rsp_in_ready  (mesh1_rsp_in_ready),
    .mesh_rsp_in_data   (mesh1_rsp_in_data),
    .mesh_rsp_out_valid (mesh1_rsp_out_valid),
    .mesh_rsp_out_ready (mesh1_rsp_out_ready),
    .mesh_rsp_out_data  (mesh1_rsp_out_data),
    .d2d_req_valid      (d2d_req_valid[1]),
    .d2d_req_ready      (d2d_req_ready[1]),
    .d2d_req_data       (d2d_req_data[1]),
    .d2d_probe_valid    (d2d_probe_valid[1]),
    .d2d_probe_ready    (d2d_probe_ready[1]),
    .d2d_probe_data     (d2d_probe_data[1]),
    .d2d_rsp_in_valid   (d2d_rsp_in_valid[1]),
    .d2d_rsp_in_ready   (d2d_rsp_in_ready[1]),
    .d2d_rsp_in_data    (d2d_rsp_in_data[1]),
    .d2d_rsp_out_valid  (d2d_rsp_out_valid[1]),
    .d2d_rsp_out_ready  (d2d_rsp_out_ready[1]),
    .d2d_rsp_out_data   (d2d_rsp_out_data[1]),
    .bank_cmd_valid     (bank1_cmd_valid),
    .bank_cmd_ready     (bank1_cmd_ready),
    .bank_cmd_data      (bank1_cmd_data),
    .config_broadcast   (config_broadcast),
    .status_ready       (status_ready[1]),
    .status_ce          (status_ce[1]),
    .status_ue          (status_ue[1]),
    .status_stray       (status_stray[1])
  );

  pf_slice u_slice2 (
    .clk                (clk),
    .rst_n              (slice_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .mesh_req_valid     (mesh2_req_valid),
    .mesh_req_ready     (mesh2_req_ready),
    .mesh_req_data      (mesh2_req_data),
    .mesh_probe_valid   (mesh2_probe_valid),
    .mesh_probe_ready   (mesh2_probe_ready),
    .mesh_probe_data    (mesh2_probe_data),
    .mesh_rsp_in_valid  (mesh2_rsp_in_valid),
    .mesh_rsp_in_ready  (mesh2_rsp_in_ready),
    .mesh_rsp_in_data   (mesh2_rsp_in_data),
    .mesh_rsp_out_valid (mesh2_rsp_out_valid),
    .mesh_rsp_out_ready (mesh2_rsp_out_ready),
    .mesh_rsp_out_data  (mesh2_rsp_out_data),
    .d2d_req_valid      (d2d_req_valid[2]),
    .d2d_req_ready      (d2d_req_ready[2]),
    .d2d_req_data       (d2d_req_data[2]),
    .d2d_probe_valid    (d2d_probe_valid[2]),
    .d2d_probe_ready    (d2d_probe_ready[2]),
    .d2d_probe_data     (d2d_probe_data[2]),
    .d2d_rsp_in_valid   (d2d_rsp_in_valid[2]),
    .d2d_rsp_in_ready   (d2d_rsp_in_ready[2]),
    .d2d_rsp_in_data    (d2d_rsp_in_data[2]),
    .d2d_rsp_out_valid  (d2d_rsp_out_valid[2]),
    .d2d_rsp_out_ready  (d2d_rsp_out_ready[2]),
    .d2d_rsp_out_data   (d2d_rsp_out_data[2]),
    .bank_cmd_valid     (bank2_cmd_valid),
    .bank_cmd_ready     (bank2_cmd_ready),
    .bank_cmd_data      (bank2_cmd_data),
    .config_broadcast   (config_broadcast),
    .status_ready       (status_ready[2]),
    .status_ce          (status_ce[2]),
    .status_ue          (status_ue[2]),
    .status_stray       (status_stray[2])
  );

  pf_slice u_slice3 (
    .clk                (clk),
    .rst_n              (slice_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .mesh_req_valid     (mesh3_req_valid),
    .mesh_req_ready     (mesh3_req_ready),
    .mesh_req_data      (mesh3_req_data),
    .mesh_probe_valid   (mesh3_probe_valid),
    .mesh_probe_ready   (mesh3_probe_ready),
    .mesh_probe_data    (mesh3_probe_data),
    .mesh_rsp_in_valid  (mesh3_rsp_in_valid),
    .mesh_rsp_in_ready  (mesh3_rsp_in_ready),
    .mesh_rsp_in_data   (mesh3_rsp_in_data),
    .mesh_rsp_out_valid (mesh3_rsp_out_valid),
    .mesh_rsp_out_ready (mesh3_rsp_out_ready),
    .mesh_rsp_out_data  (mesh3_rsp_out_data),
    .d2d_req_valid      (d2d_req_valid[3]),
    .d2d_req_ready      (d2d_req_ready[3]),
    .d2d_req_data       (d2d_req_data[3]),
    .d2d_probe_valid    (d2d_probe_valid[3]),
    .d2d_probe_ready    (d2d_probe_ready[3]),
    .d2d_probe_data     (d2d_probe_data[3]),
    .d2d_rsp_in_valid   (d2d_rsp_in_valid[3]),
    .d2d_rsp_in_ready   (d2d_rsp_in_ready[3]),
    .d2d_rsp_in_data    (d2d_rsp_in_data[3]),
    .d2d_rsp_out_valid  (d2d_rsp_out_valid[3]),
    .d2d_rsp_out_ready  (d2d_rsp_out_ready[3]),
    .d2d_rsp_out_data   (d2d_rsp_out_data[3]),
    .bank_cmd_valid     (bank3_cmd_valid),
    .bank_cmd_ready     (bank3_cmd_ready),
    .bank_cmd_data      (bank3_cmd_data),
    .config_broadcast   (config_broadcast),
    .status_ready       (status_ready[3]),
    .status_ce          (status_ce[3]),
    .status_ue          (status_ue[3]),
    .status_stray       (status_stray[3])
  );

  assign scan_out[19:16] = 4'd0;

  // ----------------------------------------------------------------------
  // Spine pipeline stages
  // ----------------------------------------------------------------------

  for (genvar slice = 0; slice < 4; slice++) begin : g_spine
    logic [54:0] req_data;
    logic [67:0] probe_data;
    logic [50:0] ack_data;

    pf_skid_buffer #(
      .WIDTH (55)
    ) u_req_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (agent_req_valid[slice]),
      .in_ready  (agent_req_ready[slice]),
      .in_data   (agent_req_data),
      .out_valid (d2d_req_valid[slice]),
      .out_ready (d2d_req_ready[slice]),
      .out_data  (req_data)
    );

    // Agent number 8 plus the die
    assign d2d_req_data[slice] = {39'd0, req_data[54:47], 2'b10, req_data[46:0]};

    // Probe without the mesh targets: victim, txn, agent, bcast, entry,
    // die targets, kind, address
    assign probe_data = {d2d_probe_data[slice][75:56], d2d_probe_data[slice][55:52],
                         d2d_probe_data[slice][43:0]};

    pf_skid_buffer #(
      .WIDTH (68)
    ) u_probe_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (d2d_probe_valid[slice]),
      .in_ready  (d2d_probe_ready[slice]),
      .in_data   (probe_data),
      .out_valid (agent_probe_valid[slice]),
      .out_ready (agent_probe_ready[slice]),
      .out_data  (agent_probe_data[slice])
    );

    pf_skid_buffer #(
      .WIDTH (51)
    ) u_ack_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (agent_ack_valid[slice]),
      .in_ready  (agent_ack_ready[slice]),
      .in_data   (agent_ack_data),
      .out_valid (d2d_rsp_in_valid[slice]),
      .out_ready (d2d_rsp_in_ready[slice]),
      .out_data  (ack_data)
    );

    // Agent number 8 plus the die, kind 0 or 1
    assign d2d_rsp_in_data[slice] = {10'd0, ack_data[50:9], 2'b10, ack_data[8:7], ack_data[6:1], 1'b0, ack_data[0]};

    pf_skid_buffer #(
      .WIDTH (63)
    ) u_rsp_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (d2d_rsp_out_valid[slice]),
      .in_ready  (d2d_rsp_out_ready[slice]),
      .in_data   (d2d_rsp_out_data[slice][62:0]),
      .out_valid (agent_rsp_valid[slice]),
      .out_ready (agent_rsp_ready[slice]),
      .out_data  (agent_rsp_data[slice])
    );
  end

  // ----------------------------------------------------------------------
  // Die-to-die agent and PHY
  // ----------------------------------------------------------------------

  // Receive credits are first returned once every slice has cleared.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      open <= 1'b0;
    end else begin
      open <= (status_ready == 4'b1111);
    end
  end

  pf_d2d_agent u_agent (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .open              (open),
    .slice_req_valid   (agent_req_valid),
    .slice_req_ready   (agent_req_ready),
    .slice_req_data    (agent_req_data),
    .slice_probe_valid (agent_probe_valid),
    .slice_probe_ready (agent_probe_ready),
    .slice_probe_data  (agent_probe_data),
    .slice_ack_valid   (agent_ack_valid),
    .slice_ack_ready   (agent_ack_ready),
    .slice_ack_data    (agent_ack_data),
    .slice_rsp_valid   (agent_rsp_valid),
    .slice_rsp_ready   (agent_rsp_ready),
    .slice_rsp_data    (agent_rsp_data),
    .phy_tx_data       (phy_tx_data),
    .phy_tx_valid      (phy_tx_valid),
    .phy_tx_credit     (phy_tx_credit),
    .phy_rx_data       (phy_rx_data),
    .phy_rx_valid      (phy_rx_valid),
    .phy_rx_credit     (phy_rx_credit),
    .stray             (top_stray),
    .link_up           (link_up)
  );

  d2d_phy u_phy (
    .clk       (clk),
    .rst_n     (phy_rst_n),
    .tx_data   (phy_tx_data),
    .tx_valid  (phy_tx_valid),
    .tx_credit (phy_tx_credit),
    .rx_data   (phy_rx_data),
    .rx_valid  (phy_rx_valid),
    .rx_credit (phy_rx_credit)
  );

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  pf_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_reset     (axi_reset),
    .core_rst_n    (core_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_mapped  (write_mapped),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_mapped   (read_mapped),
    .read_data     (read_data)
  );

  pf_registers u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .axi_edge         (axi_edge),
    .axi_reset        (axi_reset),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_strobe     (write_strobe),
    .write_mapped     (write_mapped),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_mapped      (read_mapped),
    .read_data        (read_data),
    .slice_ready      (status_ready),
    .slice_ce         (status_ce),
    .slice_ue         (status_ue),
    .slice_stray      (status_stray),
    .top_stray        (top_stray),
    .link_up          (link_up),
    .config_broadcast (config_broadcast),
    .irq_error        (irq_error)
  );

endmodule
