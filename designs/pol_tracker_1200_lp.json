{
  "top": "pol_tracker",
  "files": [
    "build/g1200_lp/src/rtl/pol_tracker_config.sv",
    "build/g1200_lp/src/rtl/round_sat.sv",
    "build/g1200_lp/src/rtl/clock_gate.sv",
    "build/g1200_lp/src/rtl/tap_filter.sv",
    "build/g1200_lp/src/rtl/error_unit.sv",
    "build/g1200_lp/src/rtl/gradient_unit.sv",
    "build/g1200_lp/src/rtl/lane_tile.sv",
    "build/g1200_lp/src/rtl/sync_2ff.sv",
    "build/g1200_lp/src/rtl/reset_control.sv",
    "build/g1200_lp/src/rtl/regfile_64x192.sv",
    "build/g1200_lp/src/rtl/input_feeder.sv",
    "build/g1200_lp/src/rtl/delay_line.sv",
    "build/g1200_lp/src/rtl/reduce_pair.sv",
    "build/g1200_lp/src/rtl/reduce_quad.sv",
    "build/g1200_lp/src/rtl/reduce_eight.sv",
    "build/g1200_lp/src/rtl/tap_accumulators.sv",
    "build/g1200_lp/src/rtl/gradient_reduce.sv",
    "build/g1200_lp/src/rtl/axi_regfile.sv",
    "build/g1200_lp/src/rtl/pol_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6666,
      "target_ns": 1.6666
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
      "build/g1200_lp/src/tb/fakeregfile_64x64.sv",
      "build/g1200_lp/src/tb/pol_tracker_tb.sv"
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
      "+test=settings_copies",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=lp_reset_min",
      "+test=lp_regs",
      "+test=hold_adapt",
      "+test=hold_write",
      "+test=hold_meet",
      "+test=hold_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/g1200_lp/src/model/pol_tracker_model.py",
  "macros": [
    "fakeregfile_64x64",
    "lane_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pol_tracker_1200_func.sdc"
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
