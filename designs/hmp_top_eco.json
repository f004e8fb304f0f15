{
  "top": "hmp_top",
  "files": [
    "build/hmp_top_eco/source/rtl/hmp_pkg.sv",
    "build/hmp_top_eco/source/rtl/hmp_align.sv",
    "build/hmp_top_eco/source/rtl/hmp_bank.sv",
    "build/hmp_top_eco/source/rtl/hmp_clock_gate.sv",
    "build/hmp_top_eco/source/rtl/hmp_coarse_merge.sv",
    "build/hmp_top_eco/source/rtl/hmp_config.sv",
    "build/hmp_top_eco/source/rtl/hmp_depth_stage.sv",
    "build/hmp_top_eco/source/rtl/hmp_fine_merge.sv",
    "build/hmp_top_eco/source/rtl/hmp_formatter.sv",
    "build/hmp_top_eco/source/rtl/hmp_ingress.sv",
    "build/hmp_top_eco/source/rtl/hmp_level_engine.sv",
    "build/hmp_top_eco/source/rtl/hmp_level_sequencer.sv",
    "build/hmp_top_eco/source/rtl/hmp_local_queue.sv",
    "build/hmp_top_eco/source/rtl/hmp_pair_adder.sv",
    "build/hmp_top_eco/source/rtl/hmp_request_picker.sv",
    "build/hmp_top_eco/source/rtl/hmp_request_xbar.sv",
    "build/hmp_top_eco/source/rtl/hmp_reset.sv",
    "build/hmp_top_eco/source/rtl/hmp_return_regs.sv",
    "build/hmp_top_eco/source/rtl/hmp_ring.sv",
    "build/hmp_top_eco/source/rtl/hmp_sat_add.sv",
    "build/hmp_top_eco/source/rtl/hmp_share.sv",
    "build/hmp_top_eco/source/rtl/hmp_slice.sv",
    "build/hmp_top_eco/source/rtl/hmp_sram_256x64.sv",
    "build/hmp_top_eco/source/rtl/hmp_sync.sv",
    "build/hmp_top_eco/source/rtl/hmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hmp_tb",
    "files": [
      "build/hmp_top_eco/source/tb/hmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=stalls",
      "+test=staggered",
      "+test=idle",
      "+test=boundary",
      "+test=random +seed=3",
      "+test=leader",
      "+test=r2",
      "+test=sof_clear",
      "+test=sof_hold",
      "+test=sof_capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/hmp_top_eco/source/model/hmp_model.py",
  "macros": [
    "fakeram_256x64",
    "hmp_slice",
    "hmp_level_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hmp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "row_cycles_at_eight_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
