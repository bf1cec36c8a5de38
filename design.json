{
  "top": "lecce_rfe",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lecce_rfe_tb",
    "files": [
      "tb/lecce_rfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=11",
      "+test=sync +seed=3",
      "+test=core_reset +seed=4",
      "+test=fab_reset +seed=5",
      "+test=coef_access +seed=6",
      "+test=overrun +seed=7",
      "+test=faults +seed=8",
      "+test=order +seed=9",
      "+test=ready_wait +seed=12",
      "+test=hold_access +seed=13",
      "+test=fab_reset_window +seed=14"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfe.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lecce_rfe_flow.sdc"
    ]
  },
  "goal": {
    "figure": "drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
