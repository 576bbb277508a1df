{
  "top": "teq_pair",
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
    "build/r1/src/rtl/kit/teq_cells_ihp.sv",
    "rtl/teq_pair.sv"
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
    "top": "teq_pair_tb",
    "files": [
      "build/r1/src/tb/teq_model.sv",
      "tb/teq_pair_tb_pkg.sv",
      "tb/teq_pair_side.sv",
      "tb/teq_pair_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +hclk_ns=10.0 +seed=1",
      "+test=datapath +lead=west +hclk_ns=10.0 +seed=2",
      "+test=datapath +lead=east +hclk_ratio=0.7 +seed=3",
      "+test=ties +lead=east +hclk_ns=10.0 +seed=4",
      "+test=control +lead=west +hclk_ns=10.0 +seed=5 +hold_target=1",
      "+test=control +lead=east +hclk_ratio=0.3 +seed=6",
      "+test=resets +lead=west +hclk_ns=10.0 +seed=7",
      "+test=resets +lead=east +hclk_ratio=0.45 +seed=8",
      "+test=resets +lead=west +hclk_ratio=3.3 +seed=9",
      "+test=hold +lead=east +hclk_ns=10.0 +seed=10",
      "+test=bus +lead=east +hclk_ns=10.0 +seed=11",
      "+test=bus +lead=west +hclk_ratio=1.3 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r1/src/tb/teq_model.sv",
  "macros": [
    "teq"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/teq_pair_func.sdc"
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
