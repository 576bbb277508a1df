{
  "top": "teq",
  "files": [
    "build/r1/src/rtl/teq_pkg.sv",
    "build/r1/src/rtl/teq.sv",
    "build/r1/src/rtl/teq_ahb.sv",
    "build/r1/src/rtl/teq_clock_gate.sv",
    "build/r1/src/rtl/teq_core.sv",
    "build/r1/src/rtl/teq_csa_mult.sv",
    "build/r1/src/rtl/teq_csa_tree.sv",
    "build/r1/src/rtl/teq_grad_acc.sv",
    "build/r1/src/rtl/teq_input.sv",
    "build/r1/src/rtl/teq_link.sv",
    "build/r1/src/rtl/teq_live_reg.sv",
    "build/r1/src/rtl/teq_output.sv",
    "build/r1/src/rtl/teq_refpath.sv",
    "build/r1/src/rtl/teq_regs.sv",
    "build/r1/src/rtl/teq_reset_sync.sv",
    "build/r1/src/rtl/teq_sum.sv",
    "build/r1/src/rtl/teq_sync.sv",
    "build/r1/src/rtl/teq_tap_slice.sv",
    "build/r1/src/rtl/teq_tap_step.sv",
    "build/r1/src/rtl/teq_tgt_slice.sv",
    "build/r1/src/rtl/teq_train.sv",
    "build/r1/src/rtl/kit/teq_cells_asap7.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8334,
      "target_ns": 0.8334
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "teq_tb",
    "files": [
      "build/r1/src/tb/teq_model.sv",
      "build/r1/src/tb/teq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +hclk_ns=2.0 +seed=1 +period_ns=0.836",
      "+test=datapath +hclk_ns=2.0 +seed=2 +period_ns=0.836",
      "+test=datapath +hclk_ratio=0.7 +seed=3 +period_ns=0.836",
      "+test=ties +hclk_ns=2.0 +seed=4 +period_ns=0.836",
      "+test=control +hclk_ns=2.0 +seed=5 +hold_target=1 +period_ns=0.836",
      "+test=control +hclk_ratio=0.3 +seed=6 +period_ns=0.836",
      "+test=resets +hclk_ns=2.0 +seed=7 +period_ns=0.836",
      "+test=resets +hclk_ratio=0.45 +seed=8 +period_ns=0.836",
      "+test=resets +hclk_ratio=3.3 +seed=9 +period_ns=0.836",
      "+test=row +instance=5 +hclk_ns=2.0 +seed=10 +period_ns=0.836",
      "+test=bus +hclk_ns=2.0 +seed=11 +period_ns=0.836",
      "+test=bus +hclk_ratio=1.3 +seed=12 +period_ns=0.836"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r1/src/tb/teq_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/teq_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
