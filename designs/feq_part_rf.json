{
  "top": "feq_part",
  "files": [
    "build/rf/src/rtl/feq_clock_gate.sv",
    "build/rf/src/rtl/feq_sram_sp.sv",
    "build/rf/src/rtl/feq_sram_tp.sv",
    "build/rf/src/rtl/feq_in.sv",
    "build/rf/src/rtl/feq_ctrl.sv",
    "build/rf/src/rtl/feq_ls.sv",
    "build/rf/src/rtl/feq_avg_norm.sv",
    "build/rf/src/rtl/feq_avg.sv",
    "build/rf/src/rtl/feq_inv_mult.sv",
    "build/rf/src/rtl/feq_inv_norm.sv",
    "build/rf/src/rtl/feq_inv.sv",
    "build/rf/src/rtl/feq_coef.sv",
    "build/rf/src/rtl/feq_eq.sv",
    "build/rf/src/rtl/feq_pilot.sv",
    "build/rf/src/rtl/feq_delay.sv",
    "build/rf/src/rtl/feq_rot_multiply.sv",
    "build/rf/src/rtl/feq_rot.sv",
    "build/rf/src/rtl/feq_part.sv"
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
      "build/rf/src/rtl/feq_sync.sv",
      "build/rf/src/rtl/feq_reset.sv",
      "build/rf/src/rtl/feq_apb.sv",
      "build/rf/src/rtl/feq_top_in.sv",
      "build/rf/src/rtl/feq_edge.sv",
      "build/rf/src/rtl/feq_cpe.sv",
      "build/rf/src/rtl/feq_reorder.sv",
      "build/rf/src/rtl/feq_top_out.sv",
      "build/rf/src/rtl/feq_top.sv",
      "build/rf/src/tb/feq_stim_pkg.sv",
      "build/rf/src/model/feq_model_pkg.sv",
      "build/rf/src/tb/feq_tb.sv"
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
  "model": "build/rf/src/model/feq_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/feq_part_rf_func.sdc"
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
