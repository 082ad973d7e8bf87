{
  "top": "pol_tracker",
  "files": [
    "build/eco1/src/rtl/pol_tracker_config.sv",
    "build/eco1/src/rtl/round_sat.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/tap_filter.sv",
    "build/eco1/src/rtl/error_unit.sv",
    "build/eco1/src/rtl/gradient_unit.sv",
    "build/eco1/src/rtl/lane_tile.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_control.sv",
    "build/eco1/src/rtl/regfile_64x192.sv",
    "build/eco1/src/rtl/input_feeder.sv",
    "build/eco1/src/rtl/delay_line.sv",
    "build/eco1/src/rtl/reduce_pair.sv",
    "build/eco1/src/rtl/reduce_quad.sv",
    "build/eco1/src/rtl/reduce_eight.sv",
    "build/eco1/src/rtl/tap_accumulators.sv",
    "build/eco1/src/rtl/gradient_reduce.sv",
    "build/eco1/src/rtl/axi_regfile.sv",
    "build/eco1/src/rtl/pol_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pol_tracker_tb",
    "files": [
      "build/eco1/src/tb/fakeregfile_64x64.sv",
      "build/eco1/src/tb/pol_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shaped",
      "+test=limit_saturation",
      "+test=gaps_s1",
      "+test=gaps_s63",
      "+test=settings",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=limit_reset_min",
      "+test=reset_write",
      "+test=reset_read",
      "+test=limit_regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/pol_tracker_model.py",
  "macros": [
    "fakeregfile_64x64",
    "lane_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pol_tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
