tb/slice_bench_pkg.sv
tb/pf_slice_ref.sv
tb/pf_slice_tb.sv
