# Lane repair and detailed placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LANE_OUT)
set_thread_count $::env(NUM_CORES)

source $flow_dir/libraries.tcl
read_db $out/3_1_global_place.odb
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# scan_en sits under case analysis, and still needs a buffer tree
estimate_parasitics -placement
repair_design -case_ports

# Setup repair from placed wires, so that the clock tree starts from a netlist that meets
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/3_2_detail_place.odb
write_def $out/3_2_detail_place.def
write_verilog $out/3_2_detail_place.v
