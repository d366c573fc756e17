// ----------------------------------------------------------------------
// slice.v    Small slice netlist with four scan chains
// ----------------------------------------------------------------------

module pf_slice (clk, rst_n, scan_en, mesh_req_valid, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input mesh_req_valid;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire se;
 wire request;
 wire both;
 wire next;
 wire clk_0;
 wire clk_1;
 wire gated_clk;
 wire hold_0;
 wire hold_1;

 // Clock tree and a clock gate, whose test enable passes the clock in shift mode
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_0));
 BUFx4_ASAP7_75t_R clkbuf_1_0_clk (.A(clk_0), .Y(clk_1));
 ICGx1_ASAP7_75t_R \u_cmd.u_gate.u_icg  (.CLK(clk_1), .ENA(request), .SE(se), .GCLK(gated_clk));

 // Scan enable and port buffers
 BUFx2_ASAP7_75t_R input1 (.A(scan_en), .Y(se));
 BUFx2_ASAP7_75t_R input2 (.A(mesh_req_valid), .Y(request));

 // Logic
 NAND2xp5_ASAP7_75t_R _101_ (.A(q00), .B(q10), .Y(both));
 INVx2_ASAP7_75t_L _102_ (.A(both), .Y(next));

 // Chain 0
 SDFHx1_ASAP7_75t_R \u_queue.head[0]$_DFF_P_  (.CLK(clk_0), .D(request), .SE(se), .SI(scan_in[0]), .QN(q00));
 SDFHx1_ASAP7_75t_R \u_queue.head[1]$_DFF_P_  (.CLK(clk_1), .D(next), .SE(se), .SI(q00), .QN(q01));
 BUFx2_ASAP7_75t_R scan_out_driver_0 (.A(q01), .Y(scan_out[0]));

 // Chain 1, odd, so its output inverts
 SDFHx1_ASAP7_75t_R \u_queue.tail[0]$_DFF_P_  (.CLK(clk_0), .D(next), .SE(se), .SI(scan_in[1]), .QN(q10));
 SDFHx2_ASAP7_75t_R \u_cmd.command[0]$_DFFE_PP_  (.CLK(gated_clk), .D(next), .SE(se), .SI(q10), .QN(q11));
 SDFHx1_ASAP7_75t_R \u_queue.tail[2]$_DFF_P_  (.CLK(clk_1), .D(next), .SE(se), .SI(q11), .QN(q12));
 INVx2_ASAP7_75t_R scan_out_driver_1 (.A(q12), .Y(scan_out[1]));

 // Chain 2, with hold buffers
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.busy[0]$_SDFF_PP0_  (.CLK(gated_clk), .D(next), .SE(se), .SI(scan_in[2]), .QN(q20));
 BUFx2_ASAP7_75t_SL hold1 (.A(q20), .Y(hold_0));
 BUFx2_ASAP7_75t_L hold2 (.A(hold_0), .Y(hold_1));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.busy[1]$_SDFF_PP0_  (.CLK(clk_1), .D(next), .SE(se), .SI(hold_1), .QN(q21));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.busy[2]$_SDFF_PP0_  (.CLK(clk_0), .D(request), .SE(se), .SI(q21), .QN(q22));
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.busy[3]$_SDFF_PP0_  (.CLK(gated_clk), .D(next), .SE(se), .SI(q22), .QN(q23));
 BUFx2_ASAP7_75t_R scan_out_driver_2 (.A(q23), .Y(scan_out[2]));

 // Chain 3
 SDFHx1_ASAP7_75t_R \g_bank[1].u_bank.busy[0]$_SDFF_PP0_  (.CLK(clk_1), .D(next), .SE(se), .SI(scan_in[3]), .QN(q30));
 SDFHx1_ASAP7_75t_R \g_bank[1].u_bank.busy[1]$_SDFF_PP0_  (.CLK(clk_1), .D(next), .SE(se), .SI(q30), .QN(q31));
 SDFHx3_ASAP7_75t_R \g_bank[1].u_bank.busy[2]$_SDFF_PP0_  (.CLK(clk_0), .D(next), .SE(se), .SI(q31), .QN(q32));
 SDFHx1_ASAP7_75t_R \g_bank[1].u_bank.busy[3]$_SDFF_PP0_  (.CLK(gated_clk), .D(next), .SE(se), .SI(q32), .QN(q33));
 SDFHx1_ASAP7_75t_R \g_bank[1].u_bank.busy[4]$_SDFF_PP0_  (.CLK(clk_0), .D(next), .SE(se), .SI(q33), .QN(q34));
 INVx1_ASAP7_75t_R scan_out_driver_3 (.A(q34), .Y(scan_out[3]));
endmodule
