// ----------------------------------------------------------------------
// slice_ready_in_reset.v    mesh_req_ready not gated by rst_n
// ----------------------------------------------------------------------
// expect  fail  mesh_req_ready is 1

module pf_slice (clk, rst_n, scan_en, scan_in, scan_out,
    mesh_req_valid, mesh_req_ready, mesh_req_data,
    mesh_probe_valid, mesh_probe_ready, mesh_probe_data,
    mesh_rsp_in_valid, mesh_rsp_in_ready, mesh_rsp_in_data,
    mesh_rsp_out_valid, mesh_rsp_out_ready, mesh_rsp_out_data,
    d2d_req_valid, d2d_req_ready, d2d_req_data,
    d2d_probe_valid, d2d_probe_ready, d2d_probe_data,
    d2d_rsp_in_valid, d2d_rsp_in_ready, d2d_rsp_in_data,
    d2d_rsp_out_valid, d2d_rsp_out_ready, d2d_rsp_out_data,
    bank_cmd_valid, bank_cmd_ready, bank_cmd_data,
    config_broadcast, status_ready, status_ce, status_ue, status_stray);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input mesh_req_valid;
 output mesh_req_ready;
 input [95:0] mesh_req_data;
 output mesh_probe_valid;
 input mesh_probe_ready;
 output [95:0] mesh_probe_data;
 input mesh_rsp_in_valid;
 output mesh_rsp_in_ready;
 input [63:0] mesh_rsp_in_data;
 output mesh_rsp_out_valid;
 input mesh_rsp_out_ready;
 output [63:0] mesh_rsp_out_data;
 input d2d_req_valid;
 output d2d_req_ready;
 input [95:0] d2d_req_data;
 output d2d_probe_valid;
 input d2d_probe_ready;
 output [95:0] d2d_probe_data;
 input d2d_rsp_in_valid;
 output d2d_rsp_in_ready;
 input [63:0] d2d_rsp_in_data;
 output d2d_rsp_out_valid;
 input d2d_rsp_out_ready;
 output [63:0] d2d_rsp_out_data;
 output bank_cmd_valid;
 input bank_cmd_ready;
 output [31:0] bank_cmd_data;
 input config_broadcast;
 output status_ready;
 output status_ce;
 output status_ue;
 output status_stray;

 wire reset_n;
 wire open_n;
 wire open;
 wire valid_n;
 wire valid;
 wire valid_next;
 wire probe_valid_n;
 wire probe_valid;
 wire probe_valid_next;

 // Reset and open state
 BUFx2_ASAP7_75t_R input1 (.A(rst_n), .Y(reset_n));
 SDFHx1_ASAP7_75t_R \u_status.open$_DFF_P_  (.CLK(clk), .D(reset_n), .SE(scan_en), .SI(scan_in[0]), .QN(open_n));
 INVx1_ASAP7_75t_R _101_ (.A(open_n), .Y(open));

 // Readies, low in reset
 BUFx2_ASAP7_75t_R output1 (.A(open), .Y(mesh_req_ready));
 AND2x2_ASAP7_75t_R output2 (.A(open), .B(reset_n), .Y(mesh_rsp_in_ready));
 AND2x2_ASAP7_75t_L output3 (.A(open), .B(reset_n), .Y(d2d_req_ready));
 AND2x2_ASAP7_75t_SL output4 (.A(open), .B(reset_n), .Y(d2d_rsp_in_ready));

 // Valids, from registers cleared in reset
 SDFHx1_ASAP7_75t_R \u_cmd.valid$_SDFF_PP0_  (.CLK(clk), .D(valid_next), .SE(scan_en), .SI(scan_in[1]), .QN(valid_n));
 INVx1_ASAP7_75t_R _102_ (.A(valid_n), .Y(valid));
 AND2x2_ASAP7_75t_R _103_ (.A(valid), .B(reset_n), .Y(valid_next));
 AND2x2_ASAP7_75t_R output5 (.A(valid), .B(reset_n), .Y(mesh_rsp_out_valid));
 AND2x2_ASAP7_75t_R output6 (.A(valid), .B(reset_n), .Y(d2d_probe_valid));
 AND2x2_ASAP7_75t_R output7 (.A(valid), .B(reset_n), .Y(d2d_rsp_out_valid));
 AND2x2_ASAP7_75t_R output8 (.A(valid), .B(reset_n), .Y(bank_cmd_valid));

 SDFHx1_ASAP7_75t_R \u_probe.valid$_SDFF_PP0_  (.CLK(clk), .D(probe_valid_next), .SE(scan_en), .SI(scan_in[2]), .QN(probe_valid_n));
 INVx1_ASAP7_75t_R _104_ (.A(probe_valid_n), .Y(probe_valid));
 AND2x2_ASAP7_75t_R _105_ (.A(probe_valid), .B(reset_n), .Y(probe_valid_next));
 AND2x2_ASAP7_75t_R output9 (.A(probe_valid), .B(reset_n), .Y(mesh_probe_valid));

 // Status
 BUFx2_ASAP7_75t_R output10 (.A(open), .Y(status_ready));
 TIELOx1_ASAP7_75t_R tie1 (.L(status_ce));
 TIELOx1_ASAP7_75t_R tie2 (.L(status_ue));
 TIELOx1_ASAP7_75t_R tie3 (.L(status_stray));

 // Scan outputs
 BUFx2_ASAP7_75t_R output11 (.A(open_n), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output12 (.A(valid_n), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output13 (.A(probe_valid_n), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R output14 (.A(scan_in[3]), .Y(scan_out[3]));
endmodule
