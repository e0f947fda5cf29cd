# Top ECO on the routed database: clock balance and hold, on extracted wires

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)

source $flow_dir/views.tcl
read_db $out/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source $flow_dir/clock_procs.tcl
source $flow_dir/port_nets.tcl
set block [ord::get_db_block]

# One set of RC rules serves both corners, so the same parasitics go to each
proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::out/route_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/route_eco.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}

# The nets of each cell pin, to find the nets that an edit touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

# An edit: only new cells move, and the router redoes only the nets that changed
proc eco_begin {} {
  set ::held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::held [$inst getName]
    }
  }
  set ::before [net_pins]
  global_route -start_incremental
}

proc eco_end {name} {
  global_connect
  detailed_placement
  # A buffer that the edit removed is gone from the held list's database
  foreach held_name $::held {
    set inst [[ord::get_db_block] findInst $held_name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  set changed 0
  dict for {net pins} [net_pins] {
    if {[dict exists $::before $net] && [dict get $::before $net] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "$name: $changed nets rerouted"
  global_route -end_incremental
  check_placement
  detailed_route -output_drc $::out/reports/eco_${name}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  check_wiring
  extracted_timing
}

extracted_timing

# Branches against their lanes
# The tree step balances on estimated wires. Once routed, the register branch came out 32 ps
# faster than estimated and the lanes' pins 17 ps slower, so the top's registers ran 59 ps
# ahead of the lanes' registers. Each branch that is early by more than half a delay cell gets
# the cells it lacks here, measured on the extracted wires at the slow corner.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pgen_lane"} {
    lappend lanes [regsub {^u_lane} [$inst getName] {}]
  }
}
set branches [list [list clk_core_registers $lanes] [list clk_core_gates $lanes]]
foreach lane $lanes {
  lappend branches [list clk_core_column$lane [list $lane]]
}

set step 34.0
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
  # A branch that ends up late costs hold buffers at its SRAMs' inputs, three times slower
  # at the slow corner than at the fast one, so a delay cell goes in only where the branch
  # then stays within 0.3 of a cell of its target.
  set count [expr {int(floor(($target - $mean) / $step + 0.3))}]
  puts [format "%s: %d sinks, target %.1f ps, sinks %.1f ps on the routed wires, %d delay cells more" \
    $name [llength $pins] $target $mean [expr {max($count, 0)}]]
  if {$count > 0} {
    lappend added [list $name $count]
  }
}
if {[llength $added]} {
  eco_begin
  foreach item $added {
    pad_branch {*}$item
  }
  eco_end balance
}

# Setup on the extracted wires
# A long route can come out slower than its global route promised. A lane's receive scan
# output crossed the top to the north edge through ten repair buffers 17 to 34 um apart
# (-41 ps), and repair could not better it by sizing or adding. Its repair buffers go, and
# the timing repair buffers the path again from the bare wire. The design repair is left out
# here, because it buffers such a wire for slew alone, with small cells close together
# (-298 ps on lane 0's receive scan output). The round takes every endpoint within the
# repair's own 5 ps margin, since a long wire-bound path that routing left just above zero
# (the register file's read decode at +3.7 ps) gains as much from it as a missing one.
set setup_margin 5.0
set worst [worst_slack -max]
puts [format "worst setup slack before the setup round: %.1f ps" $worst]
if {$worst < $setup_margin} {
  eco_begin
  hold_port_nets
  set stale {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set cell [[get_property $point pin] instance]
      set name [get_full_name $cell]
      if {[regexp {^(rebuffer|max_length|load_slew|split)\d+$} $name] && [lsearch $stale $name] < 0} {
        lappend stale $name
      }
    }
  }
  puts "repair buffers taken off the missing paths: [llength $stale]"
  if {[llength $stale]} {
    remove_buffers {*}$stale
  }
  # A handful of endpoints: area counts for little here
  set_opt_config -area_per_period 20
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -sequence "buffer,size"
  release_port_nets
  eco_end setup
}

# Hold at both corners
# Every SRAM input needs about 50 ps of hold, so the repair keeps 8 ps on top, as at the tree.
report_worst_slack -min
eco_begin
hold_port_nets
repair_timing -hold -hold_margin 8
release_port_nets
eco_end hold
check_port_drivers

report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $out/route_eco.odb
write_def $out/route_eco.def
