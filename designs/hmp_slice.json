{
  "top": "hmp_slice",
  "files": [
    "rtl/hmp_pkg.sv",
    "rtl/hmp_sat_add.sv",
    "rtl/hmp_clock_gate.sv",
    "rtl/hmp_sram_256x64.sv",
    "rtl/hmp_local_queue.sv",
    "rtl/hmp_bank.sv",
    "rtl/hmp_align.sv",
    "rtl/hmp_pair_adder.sv",
    "rtl/hmp_ingress.sv",
    "rtl/hmp_slice.sv"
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
    "top": "hmp_slice_tb",
    "files": [
      "tests/hmp_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2 +ctl_rows=31,0",
      "+test=forward"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hmp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hmp_slice_func.sdc"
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