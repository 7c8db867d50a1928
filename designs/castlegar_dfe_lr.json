{
  "top": "castlegar_dfe_lr",
  "files": [
    "rtl/castlegar_pkg.sv",
    "rtl/engine_pkg.sv",
    "rtl/ahb_registers.sv",
    "rtl/castlegar_dfe.sv",
    "rtl/clock_gate.sv",
    "rtl/coefficient_access.sv",
    "rtl/coefficient_bank.sv",
    "rtl/coefficient_port.sv",
    "rtl/combiner.sv",
    "rtl/config_transfer.sv",
    "rtl/echo_sram.sv",
    "rtl/echo_window.sv",
    "rtl/error_unit.sv",
    "rtl/feedback_filter.sv",
    "rtl/feedforward_filter.sv",
    "rtl/lock_detector.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_input.sv",
    "rtl/status_transfer.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "defines": [
    "CASTLEGAR_LONG_REACH"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "castlegar_dfe_tb",
    "files": [
      "tb/ahb_lite_monitor.sv",
      "tb/castlegar_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=valid_drops",
      "+test=lock_switch",
      "+test=echo_delays",
      "+test=saturation",
      "+test=preload_mid",
      "+test=commit_mid",
      "+test=centring",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=lock_lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/castlegar_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
