{
  "top": "feq_top",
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
    "rtl/feq_part.sv",
    "rtl/feq_sync.sv",
    "rtl/feq_reset.sv",
    "rtl/feq_apb.sv",
    "rtl/feq_top_in.sv",
    "rtl/feq_edge.sv",
    "rtl/feq_cpe.sv",
    "rtl/feq_reorder.sv",
    "rtl/feq_top_out.sv",
    "rtl/feq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "feq_tb",
    "files": [
      "tb/feq_stim_pkg.sv",
      "model/feq_model_pkg.sv",
      "tb/feq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=window +seed=2",
      "+test=train +seed=3",
      "+test=gaps +seed=4",
      "+test=clip +seed=5",
      "+test=reset +seed=6",
      "+test=transfer +seed=7",
      "+test=apb +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/feq_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "feq_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/feq_top_func.sdc"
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
