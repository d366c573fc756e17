{
  "top": "pf_top",
  "files": [
    "build/pf_slice_eco1/src/rtl/slice/pf_slice_pkg.sv",
    "build/pf_slice_eco1/src/rtl/common/pf_clock_gate.sv",
    "build/pf_slice_eco1/src/rtl/common/pf_sram_256x128.sv",
    "build/pf_slice_eco1/src/rtl/common/pf_sram_256x64.sv",
    "build/pf_slice_eco1/src/rtl/slice/pf_out_fifo.sv",
    "build/pf_slice_eco1/src/rtl/slice/pf_cmd_unit.sv",
    "build/pf_slice_eco1/src/rtl/slice/pf_probe_gen.sv",
    "build/pf_slice_eco1/src/rtl/slice/pf_response_unit.sv",
    "build/pf_slice_eco1/src/rtl/slice/pf_ack_port.sv",
    "build/pf_slice_eco1/src/rtl/slice/pf_status_unit.sv",
    "build/pf_slice_eco1/src/rtl/slice/pf_slice_clear.sv",
    "build/pf_slice_eco1/src/rtl/slice/pf_req_queue.sv",
    "build/pf_slice_eco1/src/rtl/slice/pf_conflict_buffer.sv",
    "build/pf_slice_eco1/src/rtl/slice/pf_lookup_bank.sv",
    "build/pf_slice_eco1/src/rtl/slice/pf_slice.sv",
    "build/pf_slice_eco1/src/rtl/common/pf_sync.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_skid_buffer.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_round_robin.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_free_finder.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_rx_queue.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_tx_queue.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_d2d_receive.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_d2d_transmit.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_remote_table.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_probe_table.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_d2d_agent.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_clock_reset.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_axi_slave.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_registers.sv",
    "build/pf_slice_eco1/src/rtl/top/pf_top.sv"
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
      "build/pf_slice_eco1/src/tb/top_bench_pkg.sv",
      "build/pf_slice_eco1/src/tb/pf_slice_ref.sv",
      "build/pf_slice_eco1/src/tb/top_scoreboard_pkg.sv",
      "build/pf_slice_eco1/src/tb/top_traffic_pkg.sv",
      "build/pf_slice_eco1/src/tb/top_mesh_port.sv",
      "build/pf_slice_eco1/src/tb/top_link_partner.sv",
      "build/pf_slice_eco1/src/tb/top_axi_master.sv",
      "build/pf_slice_eco1/src/tb/pf_top_tb.sv"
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
  "model": "build/pf_slice_eco1/src/tb/pf_slice_ref.sv",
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
