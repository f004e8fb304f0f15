{
  "top": "hmp_top",
  "files": [
    "rtl/hmp_pkg.sv",
    "rtl/hmp_align.sv",
    "rtl/hmp_bank.sv",
    "rtl/hmp_clock_gate.sv",
    "rtl/hmp_coarse_merge.sv",
    "rtl/hmp_config.sv",
    "rtl/hmp_depth_stage.sv",
    "rtl/hmp_fine_merge.sv",
    "rtl/hmp_formatter.sv",
    "rtl/hmp_ingress.sv",
    "rtl/hmp_level_engine.sv",
    "rtl/hmp_level_sequencer.sv",
    "rtl/hmp_local_queue.sv",
    "rtl/hmp_pair_adder.sv",
    "rtl/hmp_request_picker.sv",
    "rtl/hmp_request_xbar.sv",
    "rtl/hmp_reset.sv",
    "rtl/hmp_return_regs.sv",
    "rtl/hmp_ring.sv",
    "rtl/hmp_sat_add.sv",
    "rtl/hmp_share.sv",
    "rtl/hmp_slice.sv",
    "rtl/hmp_sram_256x64.sv",
    "rtl/hmp_sync.sv",
    "rtl/hmp_top.sv"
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
      "tb/hmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=stalls",
      "+test=staggered",
      "+test=idle",
      "+test=boundary",
      "+test=saturate",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=leader",
      "+test=r2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hmp_model.py",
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