{
  "top": "teq",
  "files": [
    "rtl/teq_pkg.sv",
    "rtl/teq.sv",
    "rtl/teq_ahb.sv",
    "rtl/teq_clock_gate.sv",
    "rtl/teq_core.sv",
    "rtl/teq_csa_mult.sv",
    "rtl/teq_csa_tree.sv",
    "rtl/teq_grad_acc.sv",
    "rtl/teq_input.sv",
    "rtl/teq_link.sv",
    "rtl/teq_live_reg.sv",
    "rtl/teq_output.sv",
    "rtl/teq_refpath.sv",
    "rtl/teq_regs.sv",
    "rtl/teq_reset_sync.sv",
    "rtl/teq_sum.sv",
    "rtl/teq_sync.sv",
    "rtl/teq_tap_slice.sv",
    "rtl/teq_tap_step.sv",
    "rtl/teq_tgt_slice.sv",
    "rtl/teq_train.sv",
    "rtl/kit/teq_cells_ihp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.024,
      "target_ns": 6.024
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "teq_tb",
    "files": [
      "tb/teq_model.sv",
      "tb/teq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +hclk_ns=10.0 +seed=1",
      "+test=datapath +hclk_ns=10.0 +seed=2",
      "+test=datapath +hclk_ratio=0.7 +seed=3",
      "+test=ties +hclk_ns=10.0 +seed=4",
      "+test=control +hclk_ns=10.0 +seed=5",
      "+test=control +hclk_ratio=0.3 +seed=6",
      "+test=resets +hclk_ns=10.0 +seed=7",
      "+test=resets +hclk_ratio=0.45 +seed=8",
      "+test=resets +hclk_ratio=3.3 +seed=9",
      "+test=row +instance=5 +hclk_ns=10.0 +seed=10",
      "+test=bus +hclk_ns=10.0 +seed=11",
      "+test=bus +hclk_ratio=1.3 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/teq_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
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
