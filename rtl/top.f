// ----------------------------------------------------------------------
// top.f    Top-level RTL files in compile order
// ----------------------------------------------------------------------

rtl/common/pf_sync.sv
rtl/top/pf_skid_buffer.sv
rtl/top/pf_round_robin.sv
rtl/top/pf_free_finder.sv
rtl/top/pf_rx_queue.sv
rtl/top/pf_tx_queue.sv
rtl/top/pf_d2d_receive.sv
rtl/top/pf_d2d_transmit.sv
rtl/top/pf_remote_table.sv
rtl/top/pf_probe_table.sv
rtl/top/pf_d2d_agent.sv
rtl/top/pf_clock_reset.sv
rtl/top/pf_axi_slave.sv
rtl/top/pf_registers.sv
rtl/top/pf_top.sv
