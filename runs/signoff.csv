name,figure,value
pgen_lane,bench_eb_fill_max,8
pgen_lane,bench_eb_fill_min,2
pgen_lane,bench_lane_compare_gbps,40.49
pgen_lane,bench_lane_gbps,42.51
pgen_lane,bench_tx_latency_cycles,6
pgen_lane,cell_area_um2,4808.76
pgen_lane,core_area_um2,8308.75
pgen_lane,die_area_um2,8771.34
pgen_lane,excepted_endpoints,612
pgen_lane,exceptions,7
pgen_lane,hold_slack_ns,0.003087
pgen_lane,max_delays_ns,0.47
pgen_lane,period_ns,0.941
pgen_lane,power_mw,17.4183
pgen_lane,setup_slack_ns,0.040185
pgen_lane,synth_cells,25591
pgen_lane,timed_endpoints,27572
pgen_lane,wire_length_um,149125
pgen_top,bench_cycles,11722
pgen_top,bench_lane_gbps,42.51
pgen_top,bench_tx_latency_cycles,6
pgen_top,bench_tx_latency_spread_cycles,0
pgen_top,cell_area_um2,3887.33
pgen_top,core_area_um2,145385
pgen_top,die_area_um2,148781
pgen_top,excepted_endpoints,530
pgen_top,exceptions,10
pgen_top,hold_slack_ns,0.012718
pgen_top,max_delays_ns,0.47
pgen_top,period_ns,0.941
pgen_top,power_mw,303.881
pgen_top,setup_slack_ns,0.019602
pgen_top,synth_cells,10866
pgen_top,timed_endpoints,20336
pgen_top,wire_length_um,448487
