# Top fill, final database, netlist and parasitics

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)

source $flow_dir/views.tcl
read_db $out/route_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis; these are the
# extraction rules' values for the supply mesh
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Spares as they were placed
source [file dirname $flow_dir]/spares.tcl
spare_check $out/spares.txt

# Fill
# Fillers alone: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF go out ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef

# Timing on the extracted wires, both corners
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
