{
  "top": "tex_coalescer",
  "files": [
    "rtl_c0/common/*.sv",
    "rtl_c0/coalescer/*.sv"
  ],
  "inc": [
    "rtl_c0/common"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tex_cache_tb",
    "files": [
      "rtl_c0/bank/*.sv",
      "rtl_c0/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [
      "rtl_c0/common"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+stepping=A1 +test=workload +seed=1",
      "+stepping=A1 +test=conflicts +seed=2",
      "+stepping=A1 +test=misses +seed=3",
      "+stepping=A1 +test=window +seed=4",
      "+stepping=A1 +test=pinning +seed=5",
      "+stepping=A1 +test=invalidate +seed=6",
      "+stepping=A1 +test=registers +seed=7",
      "+stepping=A1 +test=reset_core +seed=8",
      "+stepping=A1 +test=reset_ring +seed=9",
      "+stepping=A1 +test=reset_both +seed=10",
      "+stepping=A1 +test=random +seed=11",
      "+stepping=A1 +test=random +seed=12"
    ],
    "instance": "dut.u_coalescer"
  },
  "spec": "doc/specification.rst",
  "model": "model/tex_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tex_coalescer_c0.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
