{
  "top": "lovage_agc",
  "files": [
    "build/lovage_agc_eco/src/rtl/lovage_pkg.sv",
    "build/lovage_agc_eco/src/rtl/lovage_tables_pkg.sv",
    "build/lovage_agc_eco/src/rtl/sync_cell.sv",
    "build/lovage_agc_eco/src/rtl/clock_gate.sv",
    "build/lovage_agc_eco/src/rtl/reset_bypass.sv",
    "build/lovage_agc_eco/src/rtl/sample_ram.sv",
    "build/lovage_agc_eco/src/rtl/sample_port.sv",
    "build/lovage_agc_eco/src/rtl/link_capture.sv",
    "build/lovage_agc_eco/src/rtl/link_detector.sv",
    "build/lovage_agc_eco/src/rtl/cfo_estimator.sv",
    "build/lovage_agc_eco/src/rtl/link_agc.sv",
    "build/lovage_agc_eco/src/rtl/corr_engine.sv",
    "build/lovage_agc_eco/src/rtl/derotator.sv",
    "build/lovage_agc_eco/src/rtl/peak_select.sv",
    "build/lovage_agc_eco/src/rtl/search_lane.sv",
    "build/lovage_agc_eco/src/rtl/reg_bus.sv",
    "build/lovage_agc_eco/src/rtl/lovage_agc.sv"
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
      "build/lovage_agc_eco/src/model/lovage_model_pkg.sv",
      "build/lovage_agc_eco/src/tb/lovage_tb_pkg.sv",
      "build/lovage_agc_eco/src/tb/lovage_agc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_link +then=clip_config_write",
      "+test=core_reset",
      "+test=fabric_reset +then=detect_config_write",
      "+test=both_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=backpressure",
      "+test=registers +then=table_write",
      "+test=engine_sweep",
      "+test=first_path",
      "+test=early_lock",
      "+test=long_run"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lovage_agc_eco/src/model/lovage_model_pkg.sv",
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
