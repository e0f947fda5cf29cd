# Lane clock trees, repair behind them and detailed placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LANE_OUT)
set_thread_count $::env(NUM_CORES)

source $flow_dir/libraries.tcl
read_db $out/3_2_detail_place.odb
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# The PHY region has steered the placement. New clock and repair cells join no group, and the
# legalizer would push them out of the region, away from the receive registers, so it goes now.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Bank clock gates take the stronger cell before the trees are built
set gate_master [[ord::get_db] findMaster $bank_gate_cell]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch $kept_gates [$inst getName]] < 0} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "bank clock gates on $bank_gate_cell: $swapped"
detailed_placement

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_sink_slew $clock_sink_slew
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Port budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 2 -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/4_cts.odb
write_def $out/4_cts.def
