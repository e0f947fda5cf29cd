name,figure,value
pgen_lane,bench_eb_fill_max,8
pgen_lane,bench_eb_fill_min,1
pgen_lane,bench_lane_compare_gbps,40.49
pgen_lane,bench_lane_gbps,42.51
pgen_lane,bench_tx_latency_cycles,6
pgen_lane,cell_area_um2,4834.92
pgen_lane,core_area_um2,9070.15
pgen_lane,die_area_um2,9553.03
pgen_lane,excepted_endpoints,612
pgen_lane,exceptions,7
pgen_lane,hold_slack_ns,0.004677
pgen_lane,max_delays_ns,0.47
pgen_lane,period_ns,0.941
pgen_lane,power_mw,17.6197
pgen_lane,setup_slack_ns,0.03728
pgen_lane,synth_cells,25661
pgen_lane,timed_endpoints,27568
pgen_lane,wire_length_um,146981
