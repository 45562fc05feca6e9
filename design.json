{
  "top": "lovage_agc",
  "files": [
    "rtl/lovage_pkg.sv",
    "rtl/lovage_tables_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_bypass.sv",
    "rtl/sample_ram.sv",
    "rtl/sample_port.sv",
    "rtl/link_capture.sv",
    "rtl/link_detector.sv",
    "rtl/cfo_estimator.sv",
    "rtl/link_agc.sv",
    "rtl/corr_engine.sv",
    "rtl/derotator.sv",
    "rtl/peak_select.sv",
    "rtl/search_lane.sv",
    "rtl/reg_bus.sv",
    "rtl/lovage_agc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lovage_agc_tb",
    "files": [
      "model/lovage_model_pkg.sv",
      "tb/lovage_tb_pkg.sv",
      "tb/lovage_agc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_link",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=backpressure",
      "+test=registers",
      "+test=engine_sweep",
      "+test=first_path",
      "+test=early_lock",
      "+test=long_run"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lovage_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lovage_agc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 802.11-2020"
    ]
  }
}
