{
  "top": "hmp_level_engine",
  "files": [
    "rtl/hmp_pkg.sv",
    "rtl/hmp_sat_add.sv",
    "rtl/hmp_clock_gate.sv",
    "rtl/hmp_share.sv",
    "rtl/hmp_fine_merge.sv",
    "rtl/hmp_coarse_merge.sv",
    "rtl/hmp_level_sequencer.sv",
    "rtl/hmp_request_picker.sv",
    "rtl/hmp_formatter.sv",
    "rtl/hmp_level_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hmp_level_engine_tb",
    "files": [
      "tests/hmp_level_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+frames=2",
      "+late=0 +late_cycles=300 +resets=4",
      "+ready=60 +stall=10 +seed=2",
      "+saturate=1 +ready=85 +seed=3 +late=3 +late_cycles=2100",
      "+port_ready=70 +seed=5",
      "+port_ready=90 +seed=3",
      "+port_ready=50 +seed=7",
      "+rows=136 +frames=1 +ready=90 +seed=11",
      "+ready=60 +ready_burst=200 +port_ready=80 +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hmp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hmp_level_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}