{
  "top": "orbg_tile",
  "files": [
    "rtl/orbg_tile.sv",
    "rtl/orbg_tile_read_port.sv",
    "rtl/orbg_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "orbg_tile_tb",
    "files": [
      "tb/orbg_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=walk",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/orbg_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/orbg_tile.mk",
    "sdc": [
      "constraints/orbg_tile.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
