# Lane global placement, scan stitching, spare islands and a second, incremental global placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LANE_OUT)
set_thread_count $::env(NUM_CORES)

source $flow_dir/libraries.tcl
read_db $out/2_floorplan.odb
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

global_placement -timing_driven -density $place_density

# Chains follow the first placement, and the second pulls each flop toward its neighbours
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $out/3_1_global_place.odb
write_def $out/3_1_global_place.def
