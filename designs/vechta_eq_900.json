{
  "top": "vechta_eq",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram.sv",
    "rtl/eq_phasor.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_combine.sv",
    "rtl/eq_restorer.sv",
    "rtl/eq_echo.sv",
    "rtl/eq_coef_store.sv",
    "rtl/eq_hist_store.sv",
    "rtl/eq_phase_store.sv",
    "rtl/eq_in_fifo.sv",
    "rtl/eq_res_fifo.sv",
    "rtl/eq_frame_ctrl.sv",
    "rtl/eq_cascade.sv",
    "rtl/eq_apb.sv",
    "rtl/eq_regs.sv",
    "rtl/vechta_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vechta_eq_tb",
    "files": [
      "model/eq_model_pkg.sv",
      "tb/vechta_eq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge_one_path",
      "+test=converge_two_path",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_apb +period_ns=2.5 +pclk_ratio=4",
      "+test=single_slot",
      "+test=slot_writes",
      "+test=overrun",
      "+test=echo",
      "+test=apb_errors",
      "+test=silent_slot"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eq_model_pkg.sv",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vechta_eq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_result",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Adaptive Equalizer Functions for QAM in Digital Microwave Radio Systems (M. Tapio, 2000), sections 4.3.1, 4.3.2, 5.3.1 and 5.3.2"
    ]
  },
  "generated": "generated from design.json by scripts/grade_design.py: clk at 1.111 ns for the 900 MHz speed grade, everything else equal; do not edit"
}
