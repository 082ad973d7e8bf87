name,figure,value
lane_tile,bench_symbols_per_clock,8
lane_tile,bench_tap_loop_cycles,14
lane_tile,cell_area_um2,2561.95
lane_tile,core_area_um2,4463.7
lane_tile,die_area_um2,4639.94
lane_tile,excepted_endpoints,0
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.010532
lane_tile,period_ns,0.8889
lane_tile,power_mw,12.3827
lane_tile,setup_slack_ns,0.021435
lane_tile,synth_cells,15322
lane_tile,timed_endpoints,7462
lane_tile,wire_length_um,111715
lane_tile_1200,bench_symbols_per_clock,8
lane_tile_1200,bench_tap_loop_cycles,14
lane_tile_1200,cell_area_um2,2604.25
lane_tile_1200,core_area_um2,4463.7
lane_tile_1200,die_area_um2,4639.94
lane_tile_1200,excepted_endpoints,0
lane_tile_1200,exceptions,2
lane_tile_1200,hold_slack_ns,0.00561
lane_tile_1200,period_ns,0.8333
lane_tile_1200,power_mw,13.5132
lane_tile_1200,setup_slack_ns,0.019983
lane_tile_1200,synth_cells,15789
lane_tile_1200,timed_endpoints,7462
lane_tile_1200,wire_length_um,110178
lane_tile_1200_lp,bench_symbols_per_clock,8
lane_tile_1200_lp,bench_tap_loop_cycles,14
lane_tile_1200_lp,cell_area_um2,2597.97
lane_tile_1200_lp,core_area_um2,4463.7
lane_tile_1200_lp,die_area_um2,4639.94
lane_tile_1200_lp,excepted_endpoints,0
lane_tile_1200_lp,exceptions,2
lane_tile_1200_lp,hold_slack_ns,0.007833
lane_tile_1200_lp,period_ns,0.8333
lane_tile_1200_lp,power_mw,12.6824
lane_tile_1200_lp,setup_slack_ns,0.021172
lane_tile_1200_lp,synth_cells,15458
lane_tile_1200_lp,timed_endpoints,7510
lane_tile_1200_lp,wire_length_um,109529
lane_tile_1200_spare,bench_symbols_per_clock,8
lane_tile_1200_spare,bench_tap_loop_cycles,14
lane_tile_1200_spare,cell_area_um2,2572.66
lane_tile_1200_spare,core_area_um2,4463.7
lane_tile_1200_spare,die_area_um2,4639.94
lane_tile_1200_spare,excepted_endpoints,0
lane_tile_1200_spare,exceptions,2
lane_tile_1200_spare,hold_slack_ns,0.007459
lane_tile_1200_spare,period_ns,0.8333
lane_tile_1200_spare,power_mw,13.4326
lane_tile_1200_spare,setup_slack_ns,0.012216
lane_tile_1200_spare,synth_cells,15789
lane_tile_1200_spare,timed_endpoints,7462
lane_tile_1200_spare,wire_length_um,114497
pol_tracker,bench_symbols_per_clock,8
pol_tracker,bench_tap_loop_cycles,14
pol_tracker,cell_area_um2,4871.98
pol_tracker,core_area_um2,49478.3
pol_tracker,die_area_um2,50280.5
pol_tracker,excepted_endpoints,28
pol_tracker,exceptions,7
pol_tracker,hold_slack_ns,0.010388
pol_tracker,max_delays_ns,0.6
pol_tracker,period_ns,0.8889
pol_tracker,power_mw,141.926
pol_tracker,setup_slack_ns,0.026752
pol_tracker,synth_cells,14877
pol_tracker,timed_endpoints,21938
pol_tracker,wire_length_um,535013
pol_tracker_1200,bench_symbols_per_clock,8
pol_tracker_1200,bench_tap_loop_cycles,14
pol_tracker_1200,cell_area_um2,4931.26
pol_tracker_1200,core_area_um2,49478.3
pol_tracker_1200,die_area_um2,50280.5
pol_tracker_1200,excepted_endpoints,28
pol_tracker_1200,exceptions,7
pol_tracker_1200,hold_slack_ns,0.010379
pol_tracker_1200,max_delays_ns,0.6
pol_tracker_1200,period_ns,0.8333
pol_tracker_1200,power_mw,153.565
pol_tracker_1200,setup_slack_ns,0.007264
pol_tracker_1200,synth_cells,16061
pol_tracker_1200,timed_endpoints,22082
pol_tracker_1200,wire_length_um,531149
pol_tracker_1200_eco2,bench_symbols_per_clock,8
pol_tracker_1200_eco2,bench_tap_loop_cycles,14
pol_tracker_1200_eco2,cell_area_um2,4792.91
pol_tracker_1200_eco2,core_area_um2,49478.3
pol_tracker_1200_eco2,die_area_um2,50280.5
pol_tracker_1200_eco2,excepted_endpoints,28
pol_tracker_1200_eco2,exceptions,7
pol_tracker_1200_eco2,hold_slack_ns,0.010172
pol_tracker_1200_eco2,max_delays_ns,0.6
pol_tracker_1200_eco2,period_ns,0.8333
pol_tracker_1200_eco2,power_mw,151.786
pol_tracker_1200_eco2,setup_slack_ns,0.022597
pol_tracker_1200_eco2,synth_cells,16144
pol_tracker_1200_eco2,timed_endpoints,22086
pol_tracker_1200_eco2,wire_length_um,531480
pol_tracker_1200_lp,bench_symbols_per_clock,8
pol_tracker_1200_lp,bench_tap_loop_cycles,14
pol_tracker_1200_lp,cell_area_um2,4930.1
pol_tracker_1200_lp,core_area_um2,49478.3
pol_tracker_1200_lp,die_area_um2,50280.5
pol_tracker_1200_lp,excepted_endpoints,28
pol_tracker_1200_lp,exceptions,7
pol_tracker_1200_lp,hold_slack_ns,0.01034
pol_tracker_1200_lp,max_delays_ns,0.6
pol_tracker_1200_lp,period_ns,0.8333
pol_tracker_1200_lp,power_mw,145.951
pol_tracker_1200_lp,setup_slack_ns,0.025226
pol_tracker_1200_lp,synth_cells,17179
pol_tracker_1200_lp,timed_endpoints,22086
pol_tracker_1200_lp,wire_length_um,535886
pol_tracker_1200_spare,bench_symbols_per_clock,8
pol_tracker_1200_spare,bench_tap_loop_cycles,14
pol_tracker_1200_spare,cell_area_um2,4792.91
pol_tracker_1200_spare,core_area_um2,49478.3
pol_tracker_1200_spare,die_area_um2,50280.5
pol_tracker_1200_spare,excepted_endpoints,28
pol_tracker_1200_spare,exceptions,7
pol_tracker_1200_spare,hold_slack_ns,0.010172
pol_tracker_1200_spare,max_delays_ns,0.6
pol_tracker_1200_spare,period_ns,0.8333
pol_tracker_1200_spare,power_mw,151.787
pol_tracker_1200_spare,setup_slack_ns,0.022596
pol_tracker_1200_spare,synth_cells,15999
pol_tracker_1200_spare,timed_endpoints,22082
pol_tracker_1200_spare,wire_length_um,531344
pol_tracker_eco1,bench_symbols_per_clock,8
pol_tracker_eco1,bench_tap_loop_cycles,14
pol_tracker_eco1,cell_area_um2,4899.04
pol_tracker_eco1,core_area_um2,49478.3
pol_tracker_eco1,die_area_um2,50280.5
pol_tracker_eco1,excepted_endpoints,28
pol_tracker_eco1,exceptions,7
pol_tracker_eco1,hold_slack_ns,0.010391
pol_tracker_eco1,max_delays_ns,0.6
pol_tracker_eco1,period_ns,0.8889
pol_tracker_eco1,power_mw,141.982
pol_tracker_eco1,setup_slack_ns,0.026243
pol_tracker_eco1,synth_cells,15163
pol_tracker_eco1,timed_endpoints,21942
pol_tracker_eco1,wire_length_um,539828
