name,figure,value
pgen_lane,bench_eb_fill_max,10
pgen_lane,bench_eb_fill_min,4
pgen_lane,bench_lane_compare_gbps,40.5
pgen_lane,bench_lane_gbps,42.51
pgen_lane,bench_lock_rx_cycles_max,148
pgen_lane,bench_tx_latency_cycles,6
pgen_lane,cell_area_um2,5179.3
pgen_lane,core_area_um2,8896.98
pgen_lane,die_area_um2,9134.17
pgen_lane,excepted_endpoints,634
pgen_lane,exceptions,7
pgen_lane,hold_slack_ns,0.013439
pgen_lane,max_delays_ns,0.47
pgen_lane,period_ns,0.941
pgen_lane,power_mw,12.9437
pgen_lane,setup_slack_ns,0.033407
pgen_lane,synth_cells,26609
pgen_lane,timed_endpoints,31458
pgen_lane,wire_length_um,161353
pgen_top,bench_cycles,11117
pgen_top,bench_lane_gbps,42.51
pgen_top,bench_tx_latency_cycles,6
pgen_top,bench_tx_latency_spread_cycles,0
pgen_top,cell_area_um2,3739.19
pgen_top,core_area_um2,130633
pgen_top,die_area_um2,133916
pgen_top,excepted_endpoints,530
pgen_top,exceptions,10
pgen_top,hold_slack_ns,0.015007
pgen_top,max_delays_ns,0.47
pgen_top,period_ns,0.941
pgen_top,power_mw,264.875
pgen_top,setup_slack_ns,0.04062
pgen_top,synth_cells,8752
pgen_top,timed_endpoints,21516
pgen_top,wire_length_um,439421
