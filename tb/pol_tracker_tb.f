tb/fakeregfile_64x64.sv
rtl/pol_tracker_config.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/round_sat.sv
rtl/regfile_64x192.sv
rtl/reset_control.sv
rtl/input_feeder.sv
rtl/delay_line.sv
rtl/tap_filter.sv
rtl/error_unit.sv
rtl/gradient_unit.sv
rtl/lane_tile.sv
rtl/reduce_pair.sv
rtl/reduce_quad.sv
rtl/reduce_eight.sv
rtl/tap_accumulators.sv
rtl/gradient_reduce.sv
rtl/axi_regfile.sv
rtl/pol_tracker.sv
tb/pol_tracker_tb.sv
