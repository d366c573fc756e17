// ----------------------------------------------------------------------
// top.v    Scan-stitched top netlist around four slice abstracts
// ----------------------------------------------------------------------

module pf_top (clk, scan_en, test_mode, rst_n, rst_axi_n, mesh0_req_valid,
    mesh1_req_valid, mesh2_req_valid, mesh3_req_valid, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input rst_n;
 input rst_axi_n;
 input mesh0_req_valid;
 input mesh1_req_valid;
 input mesh2_req_valid;
 input mesh3_req_valid;
 input [19:0] scan_in;
 output [19:0] scan_out;

 // Port buffers
 BUFx2_ASAP7_75t_R input1 (.A(scan_en), .Y(se));
 BUFx2_ASAP7_75t_R input2 (.A(rst_n), .Y(core_reset));
 BUFx2_ASAP7_75t_SL input3 (.A(rst_axi_n), .Y(axi_reset));
 BUFx2_ASAP7_75t_SL input4 (.A(mesh2_req_valid), .Y(request2));

 // Slices, each with four chains
 pf_slice u_slice0 (.clk(clk), .scan_en(se), .mesh_req_valid(mesh0_req_valid),
    .scan_in({ scan_in[3], scan_in[2], scan_in[1], scan_in[0] }),
    .scan_out({ scan_out[3], scan_out[2], scan_out[1], scan_out[0] }));
 pf_slice u_slice1 (.clk(clk), .scan_en(se), .mesh_req_valid(mesh1_req_valid),
    .scan_in({ scan_in[7], scan_in[6], scan_in[5], scan_in[4] }),
    .scan_out({ scan_out[7], scan_out[6], scan_out[5], scan_out[4] }));
 pf_slice u_slice2 (.clk(clk), .scan_en(se), .mesh_req_valid(request2),
    .scan_in({ scan_in[11], scan_in[10], scan_in[9], scan_in[8] }),
    .scan_out({ scan_out[11], scan_out[10], scan_out[9], scan_out[8] }));
 pf_slice u_slice3 (.clk(clk), .scan_en(se), .mesh_req_valid(mesh3_req_valid),
    .scan_in({ scan_in[15], scan_in[14], scan_in[13], scan_in[12] }),
    .scan_out({ scan_out[15], scan_out[14], scan_out[13], scan_out[12] }));

 // Chain 16, the core reset synchronizer
 SDFHx1_ASAP7_75t_R \u_clock_reset.u_core_sync.meta$_DFF_P_  (.CLK(clk), .D(core_reset), .SE(se), .SI(scan_in[16]), .QN(core_meta));
 INVx2_ASAP7_75t_R _201_ (.A(core_meta), .Y(core_meta_n));
 SDFHx1_ASAP7_75t_R \u_clock_reset.u_core_sync.q$_DFF_P_  (.CLK(clk), .D(core_meta_n), .SE(se), .SI(core_meta), .QN(core_sync));
 BUFx2_ASAP7_75t_R scan_out_driver_16 (.A(core_sync), .Y(scan_out[16]));

 // Chain 17, the AXI reset synchronizer
 SDFHx1_ASAP7_75t_R \u_clock_reset.u_axi_sync.meta$_DFF_P_  (.CLK(clk), .D(axi_reset), .SE(se), .SI(scan_in[17]), .QN(axi_meta));
 INVx2_ASAP7_75t_R _202_ (.A(axi_meta), .Y(axi_meta_n));
 SDFHx1_ASAP7_75t_R \u_clock_reset.u_axi_sync.q$_DFF_P_  (.CLK(clk), .D(axi_meta_n), .SE(se), .SI(axi_meta), .QN(axi_sync));
 BUFx2_ASAP7_75t_R scan_out_driver_17 (.A(axi_sync), .Y(scan_out[17]));

 // Logic
 NAND2xp5_ASAP7_75t_R _203_ (.A(core_sync), .B(axi_sync), .Y(both));
 INVx2_ASAP7_75t_SL _204_ (.A(both), .Y(next));

 // Chain 18
 SDFHx1_ASAP7_75t_R \u_registers.control[0]$_SDFFE_PP0P_  (.CLK(clk), .D(next), .SE(se), .SI(scan_in[18]), .QN(control0));
 SDFHx1_ASAP7_75t_SL \u_registers.control[1]$_SDFFE_PP0P_  (.CLK(clk), .D(next), .SE(se), .SI(control0), .QN(control1));
 BUFx2_ASAP7_75t_R scan_out_driver_18 (.A(control1), .Y(scan_out[18]));

 // Chain 19
 SDFHx1_ASAP7_75t_R \u_agent.u_transmit.valid$_DFF_P_  (.CLK(clk), .D(next), .SE(se), .SI(scan_in[19]), .QN(valid));
 SDFHx1_ASAP7_75t_SL \u_agent.u_transmit.credit$_DFF_P_  (.CLK(clk), .D(next), .SE(se), .SI(valid), .QN(credit));
 BUFx2_ASAP7_75t_R scan_out_driver_19 (.A(credit), .Y(scan_out[19]));
endmodule
