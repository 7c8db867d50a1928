{
  "top": "castlegar_dfe",
  "files": [
    "rtl/castlegar_pkg.sv",
    "rtl/ahb_registers.sv",
    "rtl/coefficient_access.sv",
    "rtl/config_transfer.sv",
    "rtl/reset_sync.sv",
    "rtl/status_transfer.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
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
    "files": [],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/castlegar_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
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
