{
  "top": "pol_tracker",
  "files": [
    "rtl/pol_tracker_config.sv",
    "rtl/round_sat.sv",
    "rtl/clock_gate.sv",
    "rtl/tap_filter.sv",
    "rtl/error_unit.sv",
    "rtl/gradient_unit.sv",
    "rtl/lane_tile.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_control.sv",
    "rtl/regfile_64x192.sv",
    "rtl/input_feeder.sv",
    "rtl/delay_line.sv",
    "rtl/reduce_pair.sv",
    "rtl/reduce_quad.sv",
    "rtl/reduce_eight.sv",
    "rtl/tap_accumulators.sv",
    "rtl/gradient_reduce.sv",
    "rtl/axi_regfile.sv",
    "rtl/pol_tracker.sv"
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
      "tb/fakeregfile_64x64.sv",
      "tb/pol_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shaped",
      "+test=saturation",
      "+test=gaps_s1",
      "+test=gaps_s63",
      "+test=settings",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_min",
      "+test=reset_write",
      "+test=reset_read",
      "+test=regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pol_tracker_model.py",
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
