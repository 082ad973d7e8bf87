name,figure,value
lane_tile,bench_symbols_per_clock,8
lane_tile,bench_tap_loop_cycles,14
lane_tile,cell_area_um2,2565.98
lane_tile,core_area_um2,4643.32
lane_tile,die_area_um2,4821.9
lane_tile,excepted_endpoints,0
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.007889
lane_tile,period_ns,0.8889
lane_tile,power_mw,12.2701
lane_tile,setup_slack_ns,0.018987
lane_tile,synth_cells,15322
lane_tile,timed_endpoints,7462
lane_tile,wire_length_um,108363
