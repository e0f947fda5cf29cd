# Lane fill, final database, netlist and parasitics

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LANE_OUT)
set_thread_count $::env(NUM_CORES)

source $flow_dir/libraries.tcl
read_db $out/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Spares as they were placed
source [file dirname $flow_dir]/spares.tcl
spare_check $out/spares.txt

# Fill
# Fillers alone: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF go out ahead of extraction, which drops the router's patches
write_db $out/6_final.odb.new
write_def $out/6_final.def.new
write_verilog $out/6_final.v.new
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef.new
foreach name {odb def v spef} {
  file rename -force $out/6_final.$name.new $out/6_final.$name
}

# Timing on the extracted wires, both corners
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
