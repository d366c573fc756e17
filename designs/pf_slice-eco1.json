{
  "top": "pf_slice",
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
    "build/pf_slice_eco1/src/rtl/slice/pf_slice.sv"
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
    "sync": true
  },
  "bench": {
    "top": "pf_slice_tb",
    "files": [
      "build/pf_slice_eco1/src/tb/slice_bench_pkg.sv",
      "build/pf_slice_eco1/src/tb/pf_slice_ref.sv",
      "build/pf_slice_eco1/src/tb/pf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed +seed=1",
      "+test=protocol +seed=2",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=hotset +seed=13",
      "+test=backpressure +seed=14",
      "+test=reset +seed=15",
      "+test=errors +seed=16",
      "+test=errors +seed=19",
      "+test=broadcast +seed=17",
      "+test=workload +seed=18",
      "+test=waiting +seed=20"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/pf_slice_eco1/src/tb/pf_slice_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pf_slice/settings.tcl",
    "sdc": [
      "constraints/pf_slice.sdc"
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
