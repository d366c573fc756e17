// ----------------------------------------------------------------------
// top.v    Small top netlist with four slices and the PHY
// ----------------------------------------------------------------------

module pf_top (clk, aclken, rst_n, rst_axi_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input aclken;
 input rst_n;
 input rst_axi_n;
 input scan_en;
 input test_mode;
 input [19:0] scan_in;
 output [19:0] scan_out;

 wire se;
 wire clk_0;
 wire clk_1;
 wire axi_clk;
 wire test_enable;
 wire test_mode_n;
 wire phy_rst_n;
 wire phy_tx_valid;
 wire tie;

 // Clock tree and the AXI clock gate
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_0));
 BUFx4_ASAP7_75t_R clkbuf_1_0_clk (.A(clk_0), .Y(clk_1));
 OR2x2_ASAP7_75t_R _201_ (.A(test_mode), .B(se), .Y(test_enable));
 ICGx1_ASAP7_75t_R \u_clock_reset.u_axi_gate.u_icg  (.CLK(clk_1), .ENA(axi_edge), .SE(test_enable), .GCLK(axi_clk));

 // Scan enable and test mode
 BUFx2_ASAP7_75t_R input1 (.A(scan_en), .Y(se));
 INVx1_ASAP7_75t_R _202_ (.A(test_mode), .Y(test_mode_n));
 TIELOx1_ASAP7_75t_R tie_0 (.L(tie));

 // Slices
 pf_slice u_slice0 (.clk(clk_1), .rst_n(slice_rst_n0), .scan_en(se), .scan_in({scan_in[3], scan_in[2], scan_in[1], scan_in[0]}), .scan_out({scan_out[3], scan_out[2], scan_out[1], scan_out[0]}));
 pf_slice u_slice1 (.clk(clk_1), .rst_n(slice_rst_n0), .scan_en(se), .scan_in({scan_in[7], scan_in[6], scan_in[5], scan_in[4]}), .scan_out({scan_out[7], scan_out[6], scan_out[5], scan_out[4]}));
 pf_slice u_slice2 (.clk(clk_1), .rst_n(slice_rst_n0), .scan_en(se), .scan_in({scan_in[11], scan_in[10], scan_in[9], scan_in[8]}), .scan_out({scan_out[11], scan_out[10], scan_out[9], scan_out[8]}));
 pf_slice u_slice3 (.clk(clk_1), .rst_n(slice_rst_n0), .scan_en(se), .scan_in({scan_in[15], scan_in[14], scan_in[13], scan_in[12]}), .scan_out({scan_out[15], scan_out[14], scan_out[13], scan_out[12]}));

 // Chain 16, with the slice resets
 SDFHx1_ASAP7_75t_R \u_clock_reset.u_core_sync.meta$_DFF_P_  (.CLK(clk_1), .D(rst_n), .SE(se), .SI(scan_in[16]), .QN(q160));
 SDFHx1_ASAP7_75t_R \u_clock_reset.u_core_sync.q$_DFF_P_  (.CLK(clk_1), .D(q160), .SE(se), .SI(q160), .QN(q161));
 SDFHx1_ASAP7_75t_R \u_slice_reset0.meta$_DFF_P_  (.CLK(clk_1), .D(rst_n), .SE(se), .SI(q161), .QN(q162));
 INVx1_ASAP7_75t_R _206_ (.A(q162), .Y(slice_rst_n0));
 INVx1_ASAP7_75t_R scan_out_driver_16 (.A(q162), .Y(scan_out[16]));

 // Chain 17, with the PHY reset, which test mode forces after its register
 SDFHx1_ASAP7_75t_R \u_clock_reset.phy_rst_q$_DFF_P_  (.CLK(clk_0), .D(q161), .SE(se), .SI(scan_in[17]), .QN(q170));
 NOR2x1_ASAP7_75t_R _203_ (.A(q170), .B(test_mode), .Y(phy_rst_n));
 INVx1_ASAP7_75t_R scan_out_driver_17 (.A(q170), .Y(scan_out[17]));

 // Chain 18, with the transmit valid, which test mode forces low
 SDFHx1_ASAP7_75t_R \u_agent.u_transmit.tx_valid_q$_SDFF_PP0_  (.CLK(clk_1), .D(q161), .SE(se), .SI(scan_in[18]), .QN(q180));
 SDFHx1_ASAP7_75t_R \u_clock_reset.axi_edge$_DFF_P_  (.CLK(clk_1), .D(aclken), .SE(se), .SI(q180), .QN(axi_edge_n));
 INVx1_ASAP7_75t_R _204_ (.A(axi_edge_n), .Y(axi_edge));
 NOR2x1_ASAP7_75t_R _205_ (.A(q180), .B(test_mode), .Y(phy_tx_valid));
 BUFx2_ASAP7_75t_R scan_out_driver_18 (.A(axi_edge_n), .Y(scan_out[18]));

 // Chain 19, partly on the AXI clock
 SDFHx1_ASAP7_75t_R \u_axi_slave.aw_valid$_DFF_P_  (.CLK(axi_clk), .D(rst_axi_n), .SE(se), .SI(scan_in[19]), .QN(q190));
 SDFHx1_ASAP7_75t_R \u_registers.irq$_DFF_P_  (.CLK(clk_0), .D(q190), .SE(se), .SI(q190), .QN(q191));
 SDFHx1_ASAP7_75t_R \u_axi_slave.ar_valid$_DFF_P_  (.CLK(axi_clk), .D(q191), .SE(se), .SI(q191), .QN(q192));
 INVx1_ASAP7_75t_R scan_out_driver_19 (.A(q192), .Y(scan_out[19]));

 // PHY
 d2d_phy u_phy (.clk(clk_1), .rst_n(phy_rst_n), .tx_data({256{tie}}), .tx_valid(phy_tx_valid), .tx_credit(), .rx_data(), .rx_valid(), .rx_credit({tie, tie}));
endmodule
