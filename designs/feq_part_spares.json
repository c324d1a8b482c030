{
  "top": "feq_part",
  "files": [
    "rtl/feq_clock_gate.sv",
    "rtl/feq_sram_sp.sv",
    "rtl/feq_sram_tp.sv",
    "rtl/feq_in.sv",
    "rtl/feq_ctrl.sv",
    "rtl/feq_ls.sv",
    "rtl/feq_avg_norm.sv",
    "rtl/feq_avg.sv",
    "rtl/feq_inv_mult.sv",
    "rtl/feq_inv_norm.sv",
    "rtl/feq_inv.sv",
    "rtl/feq_coef.sv",
    "rtl/feq_eq.sv",
    "rtl/feq_pilot.sv",
    "rtl/feq_delay.sv",
    "rtl/feq_rot_multiply.sv",
    "rtl/feq_rot.sv",
    "rtl/feq_part.sv"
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
      "build/grade1200/src/rtl/feq_sync.sv",
      "build/grade1200/src/rtl/feq_reset.sv",
      "build/grade1200/src/rtl/feq_apb.sv",
      "build/grade1200/src/rtl/feq_top_in.sv",
      "build/grade1200/src/rtl/feq_edge.sv",
      "build/grade1200/src/rtl/feq_cpe.sv",
      "build/grade1200/src/rtl/feq_reorder.sv",
      "build/grade1200/src/rtl/feq_top_out.sv",
      "build/grade1200/src/rtl/feq_top.sv",
      "build/grade1200/src/tb/feq_stim_pkg.sv",
      "build/grade1200/src/model/feq_model_pkg.sv",
      "build/grade1200/src/tb/feq_tb.sv"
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
      "+test=control_reset +seed=11 +period_ns=0.8333"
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
