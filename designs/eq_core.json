{
  "top": "eq_core",
  "files": [
    "rtl/fir_coefficients_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fir_coefficients.sv",
    "rtl/freq_interp.sv",
    "rtl/equalizer.sv",
    "rtl/eq_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "eq_core_tb",
    "files": [
      "tb/eq_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+seed=1",
      "+seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jibe_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eq_core/config.mk",
    "sdc": [
      "flow/constraints/eq_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
