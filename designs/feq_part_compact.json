{
  "top": "feq_part",
  "files": [
    "build/lp/src/rtl/feq_clock_gate.sv",
    "build/lp/src/rtl/feq_sram_sp.sv",
    "build/lp/src/rtl/feq_sram_tp.sv",
    "build/lp/src/rtl/feq_in.sv",
    "build/lp/src/rtl/feq_ctrl.sv",
    "build/lp/src/rtl/feq_ls.sv",
    "build/lp/src/rtl/feq_avg_norm.sv",
    "build/lp/src/rtl/feq_avg.sv",
    "build/lp/src/rtl/feq_inv_mult.sv",
    "build/lp/src/rtl/feq_inv_norm.sv",
    "build/lp/src/rtl/feq_inv.sv",
    "build/lp/src/rtl/feq_coef.sv",
    "build/lp/src/rtl/feq_eq.sv",
    "build/lp/src/rtl/feq_pilot.sv",
    "build/lp/src/rtl/feq_delay.sv",
    "build/lp/src/rtl/feq_rot_multiply.sv",
    "build/lp/src/rtl/feq_rot.sv",
    "build/lp/src/rtl/feq_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "feq_tb",
    "files": [
      "build/lp/src/rtl/feq_sync.sv",
      "build/lp/src/rtl/feq_reset.sv",
      "build/lp/src/rtl/feq_apb.sv",
      "build/lp/src/rtl/feq_top_in.sv",
      "build/lp/src/rtl/feq_edge.sv",
      "build/lp/src/rtl/feq_cpe.sv",
      "build/lp/src/rtl/feq_reorder.sv",
      "build/lp/src/rtl/feq_top_out.sv",
      "build/lp/src/rtl/feq_top.sv",
      "build/lp/src/tb/feq_stim_pkg.sv",
      "build/lp/src/model/feq_model_pkg.sv",
      "build/lp/src/tb/feq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.8333",
      "+test=window +seed=2 +period_ns=0.8333",
      "+test=train +seed=3 +period_ns=0.8333",
      "+test=gaps +seed=4 +period_ns=0.8333",
      "+test=clip +seed=5 +period_ns=0.8333",
      "+test=reset +seed=6 +period_ns=0.8333",
      "+test=transfer +seed=7 +period_ns=0.8333",
      "+test=apb +seed=8 +period_ns=0.8333",
      "+test=control +seed=9 +period_ns=0.8333",
      "+test=control_sweep +seed=10 +period_ns=0.8333",
      "+test=control_reset +seed=11 +period_ns=0.8333",
      "+test=hold +seed=12 +period_ns=0.8333"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/feq_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/feq_part_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
