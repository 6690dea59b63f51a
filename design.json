{
  "top": "antshrike_bc",
  "files": [
    "rtl/ahb_slave.sv",
    "rtl/antshrike_bc.sv",
    "rtl/bit_sync.sv",
    "rtl/call_merge.sv",
    "rtl/call_packer.sv",
    "rtl/call_station.sv",
    "rtl/clock_gate.sv",
    "rtl/config_bus.sv",
    "rtl/config_decode.sv",
    "rtl/control_hub.sv",
    "rtl/core_registers.sv",
    "rtl/crf_engine.sv",
    "rtl/crf_posterior.sv",
    "rtl/crf_recursion.sv",
    "rtl/feature_quantizer.sv",
    "rtl/feedthrough.sv",
    "rtl/lane.sv",
    "rtl/lane_counters.sv",
    "rtl/lse_finish.sv",
    "rtl/lse_select.sv",
    "rtl/normalize3.sv",
    "rtl/pulse_features.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/window_intake.sv",
    "rtl/window_trunk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "antshrike_bc_tb",
    "files": [
      "build/src/tb/model/bc_model_pkg.sv",
      "build/src/tb/antshrike_bc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tables",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=core_access_reset,table_write_at_core_reset,read_at_core_reset",
      "+test=fabric_reset,write_at_fabric_release",
      "+test=both_resets,read_after_both_resets",
      "+test=workload",
      "+test=sender_order",
      "+test=ahb,status"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/tb/model/bc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_g125.sdc"
    ]
  },
  "goal": {
    "figure": "calls_per_lane_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
