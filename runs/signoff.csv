name,figure,value
pgen_lane,bench_eb_fill_max,10
pgen_lane,bench_eb_fill_min,3
pgen_lane,bench_lane_compare_gbps,40.49
pgen_lane,bench_lane_gbps,42.51
pgen_lane,bench_lock_rx_cycles_max,148
pgen_lane,bench_tx_latency_cycles,6
pgen_lane,cell_area_um2,5115.84
pgen_lane,core_area_um2,8662.12
pgen_lane,die_area_um2,9134.17
pgen_lane,excepted_endpoints,634
pgen_lane,exceptions,7
pgen_lane,hold_slack_ns,0.01015
pgen_lane,max_delays_ns,0.47
pgen_lane,period_ns,0.941
pgen_lane,power_mw,12.8352
pgen_lane,setup_slack_ns,0.040251
pgen_lane,synth_cells,26026
pgen_lane,timed_endpoints,30142
pgen_lane,wire_length_um,153562
pgen_top,bench_cycles,12010
pgen_top,bench_lane_gbps,42.51
pgen_top,bench_tx_latency_cycles,6
pgen_top,bench_tx_latency_spread_cycles,0
pgen_top,cell_area_um2,3935
pgen_top,core_area_um2,130633
pgen_top,die_area_um2,133916
pgen_top,excepted_endpoints,530
pgen_top,exceptions,10
pgen_top,hold_slack_ns,0.007625
pgen_top,max_delays_ns,0.47
pgen_top,period_ns,0.941
pgen_top,power_mw,264.104
pgen_top,setup_slack_ns,0.013561
pgen_top,synth_cells,8756
pgen_top,timed_endpoints,21504
pgen_top,wire_length_um,435180
