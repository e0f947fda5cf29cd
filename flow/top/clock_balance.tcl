# Top clock balance on the routed wires

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)

source $flow_dir/views.tcl
read_db $out/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source $flow_dir/clock_procs.tcl

proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::out/route_balanced.spef
  read_spef $::out/route_balanced.spef
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}
extracted_timing

# Branches against their lanes
# The tree step balances on estimated wires. Once routed, the register branch came out 32 ps
# faster than estimated and the lanes' pins 17 ps slower, so the top's registers ran 59 ps
# ahead of the lanes' registers. Each branch that is early by more than half a delay cell gets
# the cells it lacks here, measured on the extracted wires.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pgen_lane"} {
    lappend lanes [regsub {^u_lane} [$inst getName] {}]
  }
}
set branches [list [list clk_core_registers $lanes]]
foreach lane $lanes {
  lappend branches [list clk_core_column$lane [list $lane]]
}

set step 34.0
set feeds {}
set added {}
foreach branch $branches {
  lassign $branch name indices
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    error "no clock branch $name"
  }
  set pins [column_pins [[$buffer findITerm Y] getNet]]
  set target 0.0
  foreach index $indices {
    set target [expr {$target + [lane_target $index] / [llength $indices]}]
  }
  set mean [mean_arrival $pins]
  set count [expr {int(round(($target - $mean) / $step))}]
  puts [format "%s: %d sinks, target %.1f ps, sinks %.1f ps on the routed wires, %d delay cells more" \
    $name [llength $pins] $target $mean [expr {max($count, 0)}]]
  if {$count > 0} {
    lappend added [list $name $count]
  }
}

if {[llength $added]} {
  # Only the delay cells move: every other cell is locked while they are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  remove_fillers
  global_route -start_incremental
  foreach item $added {
    lassign $item name count
    lappend feeds [pad_branch $name $count]
  }
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $feeds] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  check_placement
  detailed_route -output_drc $out/reports/balance_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  check_wiring
  extracted_timing
}

report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

write_db $out/route_balanced.odb
write_def $out/route_balanced.def
