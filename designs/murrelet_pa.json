{
  "top": "murrelet_pa",
  "files": [
    "rtl/lib/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "murrelet_pa_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6",
      "+test=shift",
      "+test=review",
      "+test=resets",
      "+test=ahb",
      "+test=backpressure"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/murrelet_pa_model.py",
  "macros": [
    "fakeram_256x64",
    "pa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/murrelet_pa/config.mk",
    "sdc": [
      "constraints/murrelet_pa.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Arithmetic Circuits and Residue Number Representation"
    ]
  }
}
