{
  "top": "pol_tracker",
  "files": [
    "build/eco2/src/rtl/pol_tracker_config.sv",
    "build/eco2/src/rtl/round_sat.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/tap_filter.sv",
    "build/eco2/src/rtl/error_unit.sv",
    "build/eco2/src/rtl/gradient_unit.sv",
    "build/eco2/src/rtl/lane_tile.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_control.sv",
    "build/eco2/src/rtl/regfile_64x192.sv",
    "build/eco2/src/rtl/input_feeder.sv",
    "build/eco2/src/rtl/delay_line.sv",
    "build/eco2/src/rtl/reduce_pair.sv",
    "build/eco2/src/rtl/reduce_quad.sv",
    "build/eco2/src/rtl/reduce_eight.sv",
    "build/eco2/src/rtl/tap_accumulators.sv",
    "build/eco2/src/rtl/gradient_reduce.sv",
    "build/eco2/src/rtl/axi_regfile.sv",
    "build/eco2/src/rtl/pol_tracker.sv"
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
      "build/eco2/src/tb/fakeregfile_64x64.sv",
      "build/eco2/src/tb/pol_tracker_tb.sv"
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
      "+test=hold_reset_min",
      "+test=hold_regs",
      "+test=hold_adapt",
      "+test=hold_write",
      "+test=hold_meet",
      "+test=hold_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/pol_tracker_model.py",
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
