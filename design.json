{
  "top": "ric",
  "files": [
    "rtl/ric_synchronizer.sv",
    "rtl/ric_clock_gate.sv",
    "rtl/ric_sram_256x128.sv",
    "rtl/ric_sram_256x64.sv",
    "rtl/ric_sram_256x32.sv",
    "rtl/ric_time_base.sv",
    "rtl/ric_ahb_bridge.sv",
    "rtl/ric_registers.sv",
    "rtl/ric_capture.sv",
    "rtl/ric_correlator_lane.sv",
    "rtl/ric_correlator.sv",
    "rtl/ric_peak_tracker.sv",
    "rtl/ric_replica_store.sv",
    "rtl/ric_nlms.sv",
    "rtl/ric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ric_tb",
    "files": [
      "tb/ric_tb_pkg.sv",
      "tb/ric_tb_ahb.sv",
      "tb/ric_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=detect",
      "+test=alternate",
      "+test=drift",
      "+test=forced",
      "+test=small_error",
      "+test=antenna",
      "+test=reset_core",
      "+test=ahb",
      "+test=resets",
      "+test=reset_sweep",
      "+test=handoff"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ric_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ric.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
