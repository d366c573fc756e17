{
  "top": "pf_top",
  "files": [
    "rtl/slice/pf_slice_pkg.sv",
    "rtl/common/pf_clock_gate.sv",
    "rtl/common/pf_sram_256x128.sv",
    "rtl/common/pf_sram_256x64.sv",
    "rtl/slice/pf_out_fifo.sv",
    "rtl/slice/pf_cmd_unit.sv",
    "rtl/slice/pf_probe_gen.sv",
    "rtl/slice/pf_response_unit.sv",
    "rtl/slice/pf_ack_port.sv",
    "rtl/slice/pf_status_unit.sv",
    "rtl/slice/pf_slice_clear.sv",
    "rtl/slice/pf_req_queue.sv",
    "rtl/slice/pf_conflict_buffer.sv",
    "rtl/slice/pf_lookup_bank.sv",
    "rtl/slice/pf_slice.sv",
    "rtl/common/pf_sync.sv",
    "rtl/top/pf_skid_buffer.sv",
    "rtl/top/pf_round_robin.sv",
    "rtl/top/pf_free_finder.sv",
    "rtl/top/pf_rx_queue.sv",
    "rtl/top/pf_tx_queue.sv",
    "rtl/top/pf_d2d_receive.sv",
    "rtl/top/pf_d2d_transmit.sv",
    "rtl/top/pf_remote_table.sv",
    "rtl/top/pf_probe_table.sv",
    "rtl/top/pf_d2d_agent.sv",
    "rtl/top/pf_clock_reset.sv",
    "rtl/top/pf_axi_slave.sv",
    "rtl/top/pf_registers.sv",
    "rtl/top/pf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pf_top_tb",
    "files": [
      "tb/top_bench_pkg.sv",
      "tb/pf_slice_ref.sv",
      "tb/top_scoreboard_pkg.sv",
      "tb/top_traffic_pkg.sv",
      "tb/top_mesh_port.sv",
      "tb/top_link_partner.sv",
      "tb/top_axi_master.sv",
      "tb/pf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=traffic",
      "+test=traffic +sets=4 +tags=40 +seed=2",
      "+test=remote",
      "+test=probes",
      "+test=same_addr",
      "+test=errors",
      "+test=resets",
      "+test=link_reset",
      "+test=test_mode",
      "+test=stalls",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pf_slice_ref.sv",
  "macros": [
    "pf_slice",
    "d2d_phy",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pf_top/settings.tcl",
    "sdc": [
      "constraints/pf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}