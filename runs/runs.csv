level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,date_commit_note
top,top_place_interim_view,placed,74.1,0,,,,92805,2026-12-20 527b9c2 interim lane views from the placed lane (52.22 x 156.87 um)
top,top_place_lane_view,placed,43.5,0,49.4,,,103779,2026-12-20 57d3564 lane views from the placed lane (56.43 x 169.29 um) and die 502.416 x 315.36 um
top,top_place_lane_view,placed,-18.8,-788.9,,,,103791,2026-12-20 57d3564 routed-lane views with the lane's tree and 30 ps assigned at macro clock pins
top,top_clock_tree,cts,13.1,0,8.0,,,103773,2026-12-20 57d3564 designed trunk and H-tree with column branches and both corners
top,top_clock_tree,global_route,6.3,0,11.5,40,,104101,2026-12-20 57d3564 after repair on the routes (raw -123.9 setup)
top,top_clock_tree,final,17.9,0,12.9,,0,104101,2026-12-20 57d3564 extracted and both corners after detailed routing
top,top_place_lane_view,placed,-36.7,-3736.9,,,,103779,2026-12-20 114b84f lane views after the bond_release change (second routed pass)
top,top_clock_tree,cts,4.8,0,7.7,,,103822,2026-12-20 114b84f second routed-lane views
top,top_clock_tree,global_route,13.9,0,11.7,17,,104175,2026-12-20 114b84f after repair on the routes (raw -148.3 setup)
top,top_clock_tree,final,8.3,0,11.3,,0,104175,2026-12-20 114b84f extracted and both corners after detailed routing; GDS merged with the lane's
top,top_clock_tree,cts,5.0,0,7.8,,,103931,2026-12-20 114b84f receive data held for scan shift in the flow mode
top,top_clock_tree,global_route,-2.8,-2.8,11.3,28,,104284,2026-12-20 114b84f after repair on the routes (raw -102.6 setup)
top,top_clock_tree,final,4.5,0,8.5,,0,104284,2026-12-20 114b84f extracted and both corners; sign-off slack and clocks and electrical passed
lane,lane_place_eb12,placed,42.4,0,-6.6,,,,2026-12-20 57d3564 EB_DEPTH 12 (25560 cells) in 56.430 x 169.290 um; ideal clocks
lane,lane_clock_tree,cts,21.7,0,-39.4,,,,2026-12-20 a7d1c66 trees built once the PHY region is removed; before repair
lane,lane_clock_tree,cts,31.0,0,8.3,,,4828,2026-12-20 a7d1c66 repair at SS and FF with an 8 ps hold margin
lane,lane_route_first,global_route,18.4,0,10.6,0,,4840,2026-12-20 a7d1c66 hold margin 8 ps
lane,lane_route_first,routed,23.9,0,4.9,0,0,4840,2026-12-20 a7d1c66 hold margin 8 ps; extracted
lane,lane_route_first,routed,23.9,0,10.9,0,0,4852,2026-12-20 a7d1c66 hold margin 15 ps; extracted
lane,lane_route_first,routed,37.2,0,12.7,0,0,4841,2026-12-20 a7d1c66 inputs buffered; extracted
lane,lane_route_first,placed,43.0,0,20.3,,,4770,2026-12-20 6ecb3f5 final: 25661 cells; all ports buffered; outline kept; ideal clocks
lane,lane_route_first,cts,31.3,0,15.0,,,4879,2026-12-20 6ecb3f5 final
lane,lane_route_first,global_route,32.4,0,15.0,0,,4889,2026-12-20 6ecb3f5 final
lane,lane_route_first,routed,34.7,0,12.6,0,0,4889,2026-12-20 6ecb3f5 final; extracted
lane,lane_signoff_full,signoff,37.3,0,4.7,0,0,4835,2026-12-20 6ecb3f5 whole sign-off of the final layout; fails only bench coverage gatesim
top,top_place_lane_view,placed,-9.1,-342.7,,,,103772,2026-12-20 aa951a0 third routed-lane views
top,top_clock_tree,cts,10.6,0,7.9,,,103849,2026-12-20 aa951a0 third routed-lane views
top,top_clock_tree,global_route,36.8,0,8.3,18,,104173,2026-12-20 aa951a0 after repair on the routes (raw -34.7 setup)
top,top_clock_tree,final,37.3,0,3.5,,0,104173,2026-12-20 aa951a0 extracted and both corners; sign-off slack +37.4 and hold +8.9; GDS merged with the lane's third pass
lane,lane_signoff_full,signoff,58.0,0,3.2,0,0,4814,2026-12-20 5b85ebb whole sign-off run: SIGNOFF PASS
top,top_signoff_full,signoff,-34.2,-175.8,9.3,0,0,3433,2026-12-20 5b85ebb whole sign-off run: slack; ir and coverage failed
lane,closure_second_pass,final,38.4,0,10.2,,,4861,2026-12-20 0348afd outline 54.054 x 162.27 um (58%) with the elastic buffer's add after a marker
lane,closure_second_pass,signoff,40.2,0,3.1,0,0,4809,2026-12-20 0348afd lane sign-off with --record: SIGNOFF PASS
top,closure_second_pass,signoff,36.9,0,8.6,,,,2026-12-20 9642167 --only slack after the register branch (1.6 um M8 and M9 straps every 16 um); ir failed at 3.70% VSS
top,closure_second_pass,final,12.4,0,13.4,,,,2026-12-20 a6e5ca9 after the routed ECO (clock balance and hold) and the 5.6 um mesh
top,closure_second_pass,signoff,19.6,0,12.7,,,3887,2026-12-20 299f864 size to ir with --record; ir 1.33% VDD and 1.49% VSS
both,closure_second_pass,signoff,19.6,0,12.7,0,0,3887,2026-12-20 299f864 clean-checkout make signoff: SIGNOFF PASS on pgen_lane and pgen_top; own checks pass
lane,closure_third_pass,final,27.1,0,8.2,,,5062,2026-12-20 explore 16-word buffer on the 982 x 605 outline (flow timing)
top,closure_third_pass,final,-84.4,-836,10.9,,,,2026-12-20 explore new lane outline with the second pass's scripts: cfg bus to lane 7 and the read select
top,closure_third_pass,final,-105.6,,10.9,,,,2026-12-20 explore H-tree on wide M6 and M7 (not kept)
top,closure_third_pass,final,-114.0,-1082,10.9,,,,2026-12-20 explore H-tree at twice the spacing on M6 and M7 (not kept)
top,closure_third_pass,final,-116.2,-2105,13.5,,,,2026-12-20 explore wide rule for late nets (not kept)
top,closure_third_pass,final,39.8,0,14.0,,,,2026-12-20 explore per-lane cfg copies and balance rounding
lane,closure_third_pass,final,35.7,0,13.5,,,5032,2026-12-20 20e5604 clean build
top,closure_third_pass,final,-4.3,-4.3,14.8,,,,2026-12-20 20e5604 clean build: enable into lane 7's cfg copy
top,closure_third_pass,final,38.6,0,13.3,,,,2026-12-20 850fd4b clean build: cfg copies without enable
lane,closure_third_pass,signoff,38.5,0,2.4,0,0,4979,2026-12-20 6f94366 clean-checkout make signoff with --record: SIGNOFF PASS
top,closure_third_pass,signoff,39.2,0,13.5,0,0,4031,2026-12-20 6f94366 clean-checkout make signoff with --record: SIGNOFF PASS; own checks pass
lane,closure_third_pass,release,38.5,0,2.4,0,0,4979,2026-12-20 6f94366 signoff run --release: SIGNOFF PASS (faults 2 of 2)
top,closure_third_pass,release,39.2,0,13.5,0,0,4031,2026-12-20 9c03871 signoff run --release: SIGNOFF PASS (faults 2 of 2); IR 1.03%/1.52% at the new feed points
lane,release_1_0_1,release,38.5,0,2.4,0,0,4979,2026-12-21 5297195 clean clone; signoff run --release: SIGNOFF PASS (mutants 29/30 and 20/20; faults 2 of 2; record unchanged)
top,release_1_0_1,release,39.2,0,13.5,0,0,4031,2026-12-21 5297195 clean clone; signoff run --release after the lane's PASS: SIGNOFF PASS (faults 2 of 2; record unchanged); own checks pass
top,area_first_stack,global_route,31.4,0,11.7,60,,,2026-12-21 trial before 16ffb31; die 492.048 x 272.16; tree strip 5.13 um; north strip 6.72 um; logs west; 60 edges over in the first route (over the tree strip and over lane 3's west buffer)
top,area_tree_strip_7,global_route,41.4,0,9.4,37,,,2026-12-21 trial before 16ffb31; tree strip 7.29 um; north strip 4.56 um; pair gap 4.32 um
top,area_tree_strip_9,global_route,30.6,0,10.9,21,,,2026-12-21 trial before 16ffb31; port strip 4.32 um; tree strip 9.45 um; edges one track over at the tree strip's foot over the lanes' north pins
top,area_port_strip_2,cts,-349.1,-9939,-288.6,,,,2026-12-21 trial before 16ffb31; port strip 2.16 um; tree strip 11.61 um; placement split the fail log's counters (-277 ps) and hold failed at the SRAM write inputs; stopped
top,area_north_margin_1,global_route,1.4,0,8.1,28,,,2026-12-21 trial before 16ffb31; die 492.048 x 272.97 (134314 um2); tree strip 11.61 um; north margin 1.08 um; the overflow moved under the fill ports
top,area_logs_east,global_route,38.5,0,8.2,18,,,2026-12-21 trial before 16ffb31; logs at the east end with the fail stream on the east edge; pairs over their lanes' read pins; no gain; not kept
top,area_logs_stacked,detail_route,,,,21,3,,2026-12-21 trial before 16ffb31; logs abutted in R0; M4 short at the seam (rd_out[0] of the upper log)
top,area_logs_mirrored,detail_route,,,,35,1,,2026-12-21 trial before 16ffb31; upper log mirrored and abutted; M4 spacing between the two logs' obstructions
top,area_final_dev,final,28.8,0,14.5,3,0,3884,2026-12-21 16ffb31 upper log mirrored 0.072 um off; flow's own slack on extracted wires; die 133916 um2
top,area_pin_edge_blockage,global_route,-21.4,-21,11.6,2,,,2026-12-21 trial on 16ffb31; 1.08 um placement blockage over each lane's north edge; 2 edges over at x 219 (lane 3's configuration pins); repair left -21 ps; not kept
lane,release_1_1,release,38.5,0,2.4,0,0,4979,2026-12-21 c26e50d clean clone; signoff run --release: SIGNOFF PASS (mutants 29/30 and 20/20; faults 2 of 2; record unchanged); lane rebuilt bit for bit
top,release_1_1,release,28.9,0,14.6,3,0,3884,2026-12-21 c26e50d clean clone; signoff run --release after the lane's PASS: SIGNOFF PASS (die 133916 um2; goal 135000; faults 2 of 2; record as written from 16ffb31); own checks pass
lane,power_icgx1,signoff_power,33.5,0,11.5,0,,4799,2026-12-21 f31a8ba first 59 gates on ICGx1; flow slack; power 12.82 mW; trees clk_core 203-212 ps and rx_clk 222 ps
top,power_icgx1,final,-38.8,-39,10.7,,0,,2026-12-21 604da1b top gates on ICGx1 hung on the register branch; scan_out[3] from lane 0's receive chain late at the north edge
top,power_setup_round,final,5.5,0,10.7,,0,,2026-12-21 ce15fe2 lane gates on ICGx2; scan_out[5] -41.4 ps rebuffered from its bare wire in the ECO (+59.2 ps); latest top register 591 ps
top,power_gate_branch,final,22.0,0,13.3,,0,,2026-12-21 04eec95 a gate per lane's read data and a gate branch from the root; latest register 511 ps; sign-off port skew 52 ps at u_fail_log.record
top,power_no_tree_balance,final,35.6,0,12.7,4,0,,2026-12-21 3583129 record on the free clock and -no_tree_balance; sign-off port skew 102 ps at u_fail_log.wr_data
lane,power_release_dev,signoff,38.3,0,13.1,0,0,4718,2026-12-21 407b7b7 signoff run --record: SIGNOFF PASS; power 12.642 mW; utilization 55.1%
top,power_release_dev,signoff,10.6,0,13.8,19,0,3944,2026-12-21 6b17826 signoff run --record: SIGNOFF PASS; engine 262.53 mW; placed +0.3 ps; global route +28.8 ps after repair with 19 edges over
lane,spares_first,signoff,34.6,0,7.0,0,0,4748,2026-12-21 5cf5b67 16 spare islands (292 cells with ties) after the first global placement: SIGNOFF PASS; power 12.576 mW
top,spares_first,signoff,5.2,0,6.8,,0,3848,2026-12-21 5cf5b67 12 spare islands (224 cells with ties): every check passes but record (cell area); engine 262.14 mW
lane,tx_window_baseline,route,44.4,0,25.8,0,0,,2026-12-21 88611c6 4 threads; tx_data setup SS and hold FF; top tx_data +10.6 ps setup and +20.0 ps hold
lane,tx_window_gate_up,route,69.9,0,23.2,0,0,,2026-12-21 trial: tx_fwd gate moved up the tree to the latest net with tx_fwd no earlier than the registers; top tx_data +20.8 / +28.9 ps
lane,tx_window_gate_higher,cts,61.5,0,15.5,,,,2026-12-21 trial: gate one level higher; its 100 um wire delayed the branch; stopped at the tree stage
lane,tx_window_gate_buffered,cts,74.2,0,15.0,,,,2026-12-21 trial: gate behind a buffer of its own; 114 ps slew at the gate; stopped at the tree stage
lane,tx_window_final,route,78.7,0,26.4,0,0,,2026-12-21 74789d4 gate up the tree and the TX port registers on SDFHx3 with the port buffer cell; top tx_data +35.5 / +29.5 ps
top,overflow_release_4t,global_route,,,,15,,,2026-12-21 88611c6 4 threads; first route 19 (M2 3 M4 9 M6 7)
top,overflow_default_rule,global_route,,,,15,,,2026-12-21 trial: default rule on the gate branch and gated trees; first route 19
top,overflow_branch_m6m7,global_route,,,,27,,,2026-12-21 trial: gate branch on M6 and M7; first route 19
top,overflow_trees_m6m7,global_route,,,,28,,,2026-12-21 trial: gate branch and gated trees on M6 and M7; first route 31
top,overflow_no_ndr,final,-213.5,,,11,0,,2026-12-21 trial: no non-default rule on any tree; first route 17; scan_out[3] missed setup after the ECO
top,overflow_root_ndr,global_route,,,,12,,,2026-12-21 3d02e6b rule on each tree's root net only; first route 15; sign-off setup +14.1 hold +9.2 ps
top,overflow_upper_trunk_tap,global_route,,,,13,,,2026-12-21 trial: root rule only and the gate branch tapped from the upper trunk; first route 18
top,overflow_strap_vias,final,5.8,0,8.7,16,0,,2026-12-21 trial on faf3587: the M2-M5 strap vias of every other strap pair taken out over the tree strip; first route 13
lane,spares_release_dev,signoff,35.5,0,7.0,0,0,4742,2026-12-21 3196063 signoff run --record: SIGNOFF PASS; power 12.667 mW; utilization 55.4%; tx_data +77.6 / +26.2 ps
top,spares_release_dev,signoff,22.8,0,14.1,12,0,3992,2026-12-21 9c22fab signoff run --record: SIGNOFF PASS; engine 262.86 mW; tx_data +33.3 ps setup SS, +28.9 ps hold FF; global route 5 edges over at the first route, 12 after repair
lane,eco_trial_skp_reset,eco,27.7,0,6.6,,0,,2026-12-21 53add69 trial ECO on the release build: 3 spares of i12, 11 nets rerouted, 0 router violations; base layers, frozen, lvs, drc and routing pass
top,eco_trial_irq_mask,eco,26.0,0,13.4,,0,,2026-12-21 53add69 trial ECO on the release build: 5 spares, 12 nets rerouted, 0 router violations; base layers, frozen and lvs pass
lane,repair_1_4,signoff,40.3,0,10.2,0,0,5116,2026-12-22 12bda04 signoff run --record: SIGNOFF PASS; power 12.835 mW; utilization 59.7%; lock search bound 150 rx_clk cycles (148 measured)
top,route_eco_setup_round,eco,-297.9,,9.0,4,0,3935,2026-12-22 efb7e55 design repair after taking the scan outputs' repair buffers off left scan_out[3] at -297.9 ps; six variants tried on the routed database
top,repair_1_4,signoff,13.6,0,7.6,4,0,3935,2026-12-22 12bda04 signoff run --record: SIGNOFF PASS; engine 264.10 mW; tx_data +34.8 ps setup SS, +29.6 ps hold FF; global route 10 edges over at the first route, 4 after repair
top,scan_outputs_5d93617,route,-58.0,-95.5,8.4,,0,,2026-12-23 5d93617 lanes rebuilt with the marker wait: lane 0's receive scan output to scan_out[3] -58.0 ps after the route ECO (lane pin 400 ps after rx_clk; 350 um to the one scan port group)
top,scan_outputs_serpentine,signoff_timing,0.7,0,7.7,,,,2026-12-23 5d93617 lane chain's last band toward its output pin (368 ps at the lane pin): top sign-off timing +0.7 ps on lane 1's scan_out[5]
top,scan_ports_split,eco,57.1,0,,,0,,2026-12-23 7dcfd05 scan ports on both sides of the fill group: +57.1 ps before the route ECO's setup round
lane,queue24,signoff,44.7,0,11.8,0,0,5502,2026-12-23 7dcfd05 24-word expect queue: SIGNOFF PASS but for record; own check utilization 64.1% of routed cells (band 55 to 61%)
top,route_eco_margin,eco,18.3,0,14.1,,0,,2026-12-23 7f23765 setup round within the repair's 5 ps margin on the routed database: register file read decode +3.7 -> +18.3 ps
lane,queue20_trial,final,14.7,0,12.4,,0,,2026-12-23 bf1a834 trial build with a 20-word queue: own check utilization 61.6% (61.5% without the add cap)
lane,repair_1_5,signoff,34.5,0,12.4,0,0,5299,2026-12-23 9981a4a signoff run --record: SIGNOFF PASS; power 12.97 mW; utilization 61.8% (own check band 55 to 61% fails)
top,repair_1_5,signoff,30.1,0,12.7,9,0,4071,2026-12-23 9981a4a signoff run --record: SIGNOFF PASS; engine 265.19 mW; tx_data +30.1 ps setup SS, +16.1 ps hold FF; global route 9 edges over at the first route, 9 after repair
lane,scan_by_gate_trial,final,20.8,0,12.2,,0,5248,2026-12-23 8ae7c55 trial at seven threads: chains by clock gate with the 1.08 um core margin; 715 hold buffers; own check utilization 60.6%
lane,release_1_6,signoff,33.4,0,13.4,0,0,5179,2026-12-23 8ae7c55 signoff run --record: SIGNOFF PASS; power 12.94 mW; utilization 58.8% (own check band 55 to 61% passes); 655 hold buffers
top,release_1_6,signoff,40.6,0,15.0,6,0,3739,2026-12-23 8ae7c55 signoff run --record: SIGNOFF PASS; engine 264.88 mW; tx_data +40.6 ps setup SS, +20.4 ps hold FF; global route 4 edges over at the first route, 6 after repair
