{
  "top": "sardoal_dpd",
  "files": [
    "build/grade_1200/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_root",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "clk_obs",
      "period_ns": 1.666667,
      "target_ns": 1.666667
    },
    {
      "port": "clk_scan",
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
      "port": "obs_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sardoal_dpd_tb",
    "files": [
      "build/grade_1200/src/tests/tb/sardoal_dpd_tb.sv"
    ],
    "inc": [
      "build/grade_1200/src/tests/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=actuator",
      "+test=regs",
      "+test=capture +obs_delay=41,40.5,41.37",
      "+test=rows",
      "+test=reset_root +seed=1",
      "+test=reset_root +seed=2",
      "+test=reset_obs +seed=3",
      "+test=reset_engine",
      "+test=reset_capture +seed=4",
      "+test=reset_all +seed=5",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/loop.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
