{
  "top": "hru",
  "files": [
    "rtl/hru_pkg.sv",
    "rtl/hru_sync.sv",
    "rtl/hru_reset_sync.sv",
    "rtl/hru_clock_gate.sv",
    "rtl/hru_sram.sv",
    "rtl/hru_apb_regs.sv",
    "rtl/hru_config_cdc.sv",
    "rtl/hru_stripe_ctrl.sv",
    "rtl/hru_input_stage.sv",
    "rtl/hru_line_store.sv",
    "rtl/hru_window_acc.sv",
    "rtl/hru_recip.sv",
    "rtl/hru_solver.sv",
    "rtl/hru_reconstruct.sv",
    "rtl/hru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hru_tb",
    "files": [
      "tb/hru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=widths",
      "+test=degenerate",
      "+test=settings",
      "+test=errors",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hru_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
