name,figure,value
obc_tile,bench_cycles,13428
obc_tile,cell_area_um2,3746.8
obc_tile,core_area_um2,6054.78
obc_tile,die_area_um2,6311.68
obc_tile,excepted_endpoints,0
obc_tile,exceptions,2
obc_tile,hold_slack_ns,0.006111
obc_tile,period_ns,0.889
obc_tile,power_mw,10.0314
obc_tile,setup_slack_ns,0.01185
obc_tile,synth_cells,25768
obc_tile,timed_endpoints,9618
obc_tile,wire_length_um,101633
obc_top,bench_box_tests_per_kcycle,2667
obc_top,bench_cycles,7203
obc_top,bench_idle_end_ns,2934
obc_top,bench_idle_latency_cycles,28
obc_top,bench_idle_start_ns,267
obc_top,bench_workload_end_ns,6047
obc_top,bench_workload_start_ns,2847
obc_top,cell_area_um2,5327.53
obc_top,core_area_um2,110170
obc_top,die_area_um2,113463
obc_top,excepted_endpoints,553
obc_top,exceptions,21
obc_top,hold_slack_ns,0.010189
obc_top,max_delays_ns,27.296
obc_top,period_ns,0.889
obc_top,power_mw,146.557
obc_top,setup_slack_ns,0.018911
obc_top,synth_cells,22371
obc_top,timed_endpoints,33486
obc_top,wire_length_um,544268
