{
  "top": "lane_tile",
  "files": [
    "build/g1200_lp/src/rtl/pol_tracker_config.sv",
    "build/g1200_lp/src/rtl/round_sat.sv",
    "build/g1200_lp/src/rtl/clock_gate.sv",
    "build/g1200_lp/src/rtl/tap_filter.sv",
    "build/g1200_lp/src/rtl/error_unit.sv",
    "build/g1200_lp/src/rtl/gradient_unit.sv",
    "build/g1200_lp/src/rtl/lane_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pol_tracker_tb",
    "files": [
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
      "build/g1200_lp/src/rtl/pol_tracker.sv",
      "build/g1200_lp/src/tb/fakeregfile_64x64.sv",
      "build/g1200_lp/src/tb/pol_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=shaped",
      "+test=limit_saturation",
      "+test=gaps_s1",
      "+test=gaps_s63",
      "+test=settings",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=lp_reset_min",
      "+test=reset_write",
      "+test=reset_read",
      "+test=lp_regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/g1200_lp/src/model/pol_tracker_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane_tile_1200_spare_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tap_loop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
