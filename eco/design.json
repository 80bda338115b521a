{
  "top": "hru",
  "files": [
    "build/eco/src/rtl/hru_pkg.sv",
    "build/eco/src/rtl/hru_sync.sv",
    "build/eco/src/rtl/hru_reset_sync.sv",
    "build/eco/src/rtl/hru_clock_gate.sv",
    "build/eco/src/rtl/hru_sram.sv",
    "build/eco/src/rtl/hru_apb_regs.sv",
    "build/eco/src/rtl/hru_config_cdc.sv",
    "build/eco/src/rtl/hru_recover_count.sv",
    "build/eco/src/rtl/hru_stripe_ctrl.sv",
    "build/eco/src/rtl/hru_input_stage.sv",
    "build/eco/src/rtl/hru_line_store.sv",
    "build/eco/src/rtl/hru_window_acc.sv",
    "build/eco/src/rtl/hru_recip.sv",
    "build/eco/src/rtl/hru_solver.sv",
    "build/eco/src/rtl/hru_reconstruct.sv",
    "build/eco/src/rtl/hru.sv"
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
      "build/eco/src/tb/hru_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "defines": [
      "HRU_CASES=\"build/eco/src/tests/cases\""
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=widths",
      "+test=degenerate",
      "+test=settings",
      "+test=errors,recovered",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/hru_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hru_func.sdc",
      "constraints/hru_eco_clock.sdc"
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