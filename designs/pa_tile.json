{
  "top": "pa_tile",
  "files": [
    "rtl/lib/cell_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "murrelet_pa_tb",
    "files": [
      "rtl/lib/cell_sync.sv",
      "rtl/lib/sram_256x64.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pa_tile/config.mk",
    "sdc": [
      "constraints/pa_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Arithmetic Circuits and Residue Number Representation"
    ]
  }
}
