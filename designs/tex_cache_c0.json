{
  "top": "tex_cache",
  "files": [
    "rtl_c0/common/*.sv",
    "rtl_c0/bank/*.sv",
    "rtl_c0/coalescer/*.sv",
    "rtl_c0/top/*.sv"
  ],
  "inc": [
    "rtl_c0/common"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tex_cache_tb",
    "files": [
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tex_model.py",
  "macros": [
    "fakeram7_256x256",
    "tex_bank",
    "tex_coalescer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tex_cache_c0.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
