# Lane views for the top: the abstract, and the timing model of one corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LANE_OUT)
set views $out/views
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)
file mkdir $views

# The libraries of this corner alone. With several corners loaded, every view gets the slow
# clock-to-output, which hides hold misses at the top.
source $flow_dir/libraries.tcl
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Parasitics ahead of the constraints, since the port budgets measure the tree
read_spef $::env(VIEW_SPEF)

# Constraints without set_driving_cell. The timing model would count the driver of the clock
# port into every arc, and the top drives these pins with its own buffers.
set sdc_file [open $::env(LANE_SDC)]
set lines [split [read $sdc_file] \n]
close $sdc_file
file mkdir $out/constraints
set view_sdc $out/constraints/pgen_lane_view_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $sdc_file
set ::clock_tree_built 1
read_sdc $view_sdc

report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Temporary names first, so that the top never reads a view half written
write_timing_model -library_name pgen_lane_$corner -cell_name pgen_lane $views/pgen_lane_$corner.lib.new
file rename -force $views/pgen_lane_$corner.lib.new $views/pgen_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pgen_lane.lef.new
  file rename -force $views/pgen_lane.lef.new $views/pgen_lane.lef
}
