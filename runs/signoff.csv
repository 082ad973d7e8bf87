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
pol_tracker,bench_symbols_per_clock,8
pol_tracker,bench_tap_loop_cycles,14
pol_tracker,cell_area_um2,4896.14
pol_tracker,core_area_um2,50990
pol_tracker,die_area_um2,51810.8
pol_tracker,excepted_endpoints,28
pol_tracker,exceptions,7
pol_tracker,hold_slack_ns,0.00968
pol_tracker,max_delays_ns,0.6
pol_tracker,period_ns,0.8889
pol_tracker,power_mw,178.757
pol_tracker,setup_slack_ns,0.003856
pol_tracker,synth_cells,15008
pol_tracker,timed_endpoints,21938
pol_tracker,wire_length_um,537285
