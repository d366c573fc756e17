rtl/slice/pf_slice_pkg.sv
rtl/common/pf_clock_gate.sv
rtl/common/pf_sram_256x128.sv
rtl/common/pf_sram_256x64.sv
rtl/slice/pf_out_fifo.sv
rtl/slice/pf_cmd_unit.sv
rtl/slice/pf_probe_gen.sv
rtl/slice/pf_response_unit.sv
rtl/slice/pf_ack_port.sv
rtl/slice/pf_status_unit.sv
rtl/slice/pf_slice_clear.sv
rtl/slice/pf_req_queue.sv
rtl/slice/pf_conflict_buffer.sv
rtl/slice/pf_lookup_bank.sv
rtl/slice/pf_slice.sv
