// ----------------------------------------------------------------------
// top.f    Top-level testbench files in compile order
// ----------------------------------------------------------------------

tb/top_bench_pkg.sv
tb/pf_slice_ref.sv
tb/top_scoreboard_pkg.sv
tb/top_traffic_pkg.sv
tb/top_mesh_port.sv
tb/top_link_partner.sv
tb/top_axi_master.sv
tb/pf_top_tb.sv
