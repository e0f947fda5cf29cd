# Top global routing and repair on its wires

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)

source $flow_dir/views.tcl
read_db $out/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)

# Signals stay on M7 and below; M8 and M9 hold only the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $out/reports
global_route -congestion_report_file $out/reports/congestion.rpt -verbose

# Repair on the routes, setup and hold in one call
# The setup repair here protects hold, and on the global routes, which read the H-tree about
# 30 ps slower than extracted, hold into the lanes already misses. Setup alone was then taken
# back whole, and setup followed by hold left one layout 554 ps short on the lanes'
# configuration bus. One call weighs both. Hold is repaired again on the extracted wires.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
source $flow_dir/port_nets.tcl
hold_port_nets
global_route -start_incremental
repair_design
repair_timing -setup_margin 5 -hold_margin 8 -skip_pin_swap
release_port_nets
detailed_placement
global_route -end_incremental
check_placement
global_connect

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -include_internal_latency

write_db $out/global_route.odb
write_def $out/global_route.def
