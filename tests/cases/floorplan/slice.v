// ----------------------------------------------------------------------
// slice.v    Scan-stitched slice netlist with four short chains
// ----------------------------------------------------------------------

module pf_slice (clk, scan_en, mesh_req_valid, scan_in, scan_out);
 input clk;
 input scan_en;
 input mesh_req_valid;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire se;
 wire request;
 wire both;
 wire next;

 // Scan enable and port buffers
 BUFx2_ASAP7_75t_R input1 (.A(scan_en), .Y(se));
 BUFx2_ASAP7_75t_R input2 (.A(mesh_req_valid), .Y(request));
 BUFx2_ASAP7_75t_SL input3 (.A(scan_in[0]), .Y(si0));
 BUFx2_ASAP7_75t_SL input4 (.A(scan_in[1]), .Y(si1));
 BUFx2_ASAP7_75t_SL input5 (.A(scan_in[2]), .Y(si2));
 BUFx2_ASAP7_75t_R input6 (.A(scan_in[3]), .Y(si3));

 // Logic
 NAND2xp5_ASAP7_75t_R _101_ (.A(q00), .B(q10), .Y(both));
 INVx2_ASAP7_75t_R _102_ (.A(both), .Y(next));

 // Chain 0
 SDFHx1_ASAP7_75t_R \u_queue.head[0]$_DFF_P_  (.CLK(clk), .D(request), .SE(se), .SI(si0), .QN(q00));
 SDFHx1_ASAP7_75t_R \u_queue.head[1]$_DFF_P_  (.CLK(clk), .D(next), .SE(se), .SI(q00), .QN(q01));
 BUFx2_ASAP7_75t_R scan_out_driver_0 (.A(q01), .Y(scan_out[0]));

 // Chain 1, odd, so its output inverts
 SDFHx1_ASAP7_75t_R \u_queue.tail[0]$_DFF_P_  (.CLK(clk), .D(next), .SE(se), .SI(si1), .QN(q10));
 SDFHx1_ASAP7_75t_SL \u_queue.tail[1]$_DFF_P_  (.CLK(clk), .D(next), .SE(se), .SI(q10), .QN(q11));
 SDFHx1_ASAP7_75t_R \u_queue.tail[2]$_DFF_P_  (.CLK(clk), .D(next), .SE(se), .SI(q11), .QN(q12));
 INVx2_ASAP7_75t_R scan_out_driver_1 (.A(q12), .Y(scan_out[1]));

 // Chain 2
 SDFHx1_ASAP7_75t_R \g_bank[0].u_bank.busy[0]$_SDFF_PP0_  (.CLK(clk), .D(next), .SE(se), .SI(si2), .QN(q20));
 SDFHx1_ASAP7_75t_SL \g_bank[0].u_bank.busy[1]$_SDFF_PP0_  (.CLK(clk), .D(next), .SE(se), .SI(q20), .QN(q21));
 BUFx2_ASAP7_75t_R scan_out_driver_2 (.A(q21), .Y(scan_out[2]));

 // Chain 3
 SDFHx1_ASAP7_75t_R \g_bank[1].u_bank.busy[0]$_SDFF_PP0_  (.CLK(clk), .D(next), .SE(se), .SI(si3), .QN(q30));
 SDFHx1_ASAP7_75t_R \g_bank[1].u_bank.busy[1]$_SDFF_PP0_  (.CLK(clk), .D(next), .SE(se), .SI(q30), .QN(q31));
 BUFx2_ASAP7_75t_R scan_out_driver_3 (.A(q31), .Y(scan_out[3]));
endmodule
