# Top clock trees

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)

source $flow_dir/views.tcl
read_db $out/placed.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M5 (19 ohm/um), where the trees run, rather than by the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/clock_procs.tcl

# Bank clock gates take the x2 cell, which drives the tree under it without a buffer level more
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "bank clock gates on ICGx2_ASAP7_75t_R: $swapped"
detailed_placement

# Sinks of clk_core
set port [$block findBTerm clk_core]
set clock_net [$port getNet]
set lanes {}
set column_sinks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "pgen_lane"} {
    lappend lanes [list [lindex [centre [$iterm getBBox]] 0] $iterm]
  } else {
    lappend column_sinks $iterm
  }
}
set lanes [lsort -real -index 0 $lanes]
if {[llength $lanes] != 8} {
  error "clk_core reaches [llength $lanes] lanes, not 8"
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Heights of the tree: the lanes' top edge, the program buffer band and the core's top
set lane_top 0
set band_bottom 1e9
set band_top 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    pgen_lane {
      set lane_top [expr {max($lane_top, [$box yMax] / double($dbu))}]
    }
    fakeram_256x128 {
      set band_bottom [expr {min($band_bottom, [$box yMin] / double($dbu))}]
      set band_top [expr {max($band_top, [$box yMax] / double($dbu))}]
    }
  }
}
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set tree_y [expr {($lane_top + $band_bottom) / 2}]

# Trunk
# The port sits in the middle of the north edge, above the channel between the two middle
# program buffer pairs. The trunk runs down that channel to the middle of the strip between the
# lanes and the program buffers, with a repeater above the band and one halfway down it.
set trunk_buffer BUFx16f_ASAP7_75t_L
lassign [centre [$port getBBox]] port_x
set net $clock_net
set index 0
foreach y [list [expr {$core_top - 2.0}] [expr {$band_top + 1.0}] [expr {($band_top + $tree_y) / 2}]] {
  set net [clock_buffer clk_core_trunk$index $trunk_buffer $port_x $y $net]
  incr index
}

# H-tree
# Every node stands at the middle of the lane pins below it, so every lane's path has the
# same wire and the same buffers. A span longer than repeat_span gets a repeater halfway.
set repeat_span 80.0
set tap_buffer BUFx12_ASAP7_75t_L
set column_buffer BUFx8_ASAP7_75t_L
set column_nets {}
proc branch {input_net lanes name} {
  set x 0.0
  foreach lane $lanes {
    set x [expr {$x + [lindex $lane 0] / [llength $lanes]}]
  }
  if {[llength $lanes] == 1} {
    set iterm [lindex $lanes 0 1]
    set index [regsub {^u_lane} [[$iterm getInst] getName] {}]
    set tap [clock_buffer clk_core_tap$index $::tap_buffer $x [expr {$::lane_top + 1.0}] $input_net]
    $iterm connect $tap
    lappend ::column_nets [clock_buffer clk_core_column$index $::column_buffer $x [expr {$::lane_top + 2.0}] $input_net]
    return
  }
  set node [clock_buffer $name $::trunk_buffer $x $::tree_y $input_net]
  set half [expr {[llength $lanes] / 2}]
  foreach side {0 1} part [list [lrange $lanes 0 [expr {$half - 1}]] [lrange $lanes $half end]] {
    set child 0.0
    foreach lane $part {
      set child [expr {$child + [lindex $lane 0] / [llength $part]}]
    }
    set feed $node
    if {abs($child - $x) > $::repeat_span} {
      set feed [clock_buffer ${name}_${side}_repeater $::trunk_buffer [expr {($x + $child) / 2}] $::tree_y $node]
    }
    branch $feed $part ${name}_$side
  }
}
branch $net $lanes clk_core_h

# Column branches and the register branch
# Each program buffer pair hangs on the branch of the lane column that it stands over, and each
# fail log on the nearest one. The column buffer stands beside the lane's tap rather than behind
# it, since the SRAMs' own tree is deeper than the lane's. Every register of the top hangs on
# one register branch from the H-tree's root instead, because paths run between all columns
# (lane read data into the register file, fail records into the fail logs) and the columns
# differed by up to 93 ps when each carried the registers above it.
set columns {}
foreach lane $lanes column_net $column_nets {
  lappend columns [list [lindex $lane 0] $column_net]
}
set root [$block findInst clk_core_h]
lassign [centre [$root getBBox]] root_x root_y
set register_net [clock_buffer clk_core_registers $column_buffer [expr {$root_x + 3.0}] $root_y $net]
# The clock gates get a branch of their own from the root, so that the tree under each gate
# starts as early as the register branch's leaves and not below them. Hung on the register
# branch, the 256 lane read data flops behind one gate came to 591 ps.
set gate_net [clock_buffer clk_core_gates $column_buffer [expr {$root_x + 6.0}] $root_y $net]
foreach iterm $column_sinks {
  if {![[$iterm getInst] isBlock]} {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $gate_net
    } else {
      $iterm connect $register_net
    }
    continue
  }
  lassign [centre [[$iterm getInst] getBBox]] x
  set nearest [lindex [lsort -real -index 0 [lmap column $columns {list [expr {abs([lindex $column 0] - $x)}] [lindex $column 1]}]] 0 1]
  $iterm connect $nearest
}
global_connect

# Trees under the column branches and the register branch, under every clock gate on the
# register branch, and the APB clock's own tree. A gate's own net gets no tree unless it is
# listed here.
set tree_nets [lmap net [concat $column_nets [list $register_net $gate_net]] {$net getName}]
set gated_nets 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} {
    lappend tree_nets [$output getName]
    incr gated_nets
  }
}
puts "clock gates with a tree of their own: $gated_nets"
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
# Only the root net of each tree keeps the double-spaced rule. On every level the rule took a
# second track for each wire of the gate branch and the gated trees along the tree strip, where
# the horizontal layers are full.
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 30 -max_sink_slew 75 -no_tree_balance -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# The registers and SRAMs of a column are brought to the arrival at the lane's own registers,
# which is the arrival at its clk_core pin plus the internal latency that the lane's view
# gives (the mean of its earliest and latest register at that pin's slew). A view without a
# built tree gives none, and the column then only follows the lane pin.
set branches {}
foreach net $column_nets {
  set index [regsub {^clk_core_column(\d+)_out$} [$net getName] {\1}]
  lappend branches [list clk_core_column$index [column_pins $net] [list $index]]
}
set lane_indices [lsort -integer [lmap lane $lanes {regsub {^u_lane} [[[lindex $lane 1] getInst] getName] {}}]]
lappend branches [list clk_core_registers [column_pins $register_net] $lane_indices]
lappend branches [list clk_core_gates [column_pins $gate_net] $lane_indices]
# A BUFx4 delay cell adds about 34 ps at the slow corner (two gave a column 67 ps)
set step 34.0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach branch $branches {
    lassign $branch name pins indices
    set target 0.0
    foreach index $indices {
      set target [expr {$target + [lane_target $index] / [llength $indices]}]
    }
    set mean [mean_arrival $pins]
    # A branch that ends up late costs hold buffers at its SRAMs' inputs, three times slower
    # at the slow corner than at the fast one, so a delay cell goes in only where the branch
    # then stays within 0.3 of a cell of its target.
    set count [expr {int(floor(($target - $mean) / $step + 0.3))}]
    puts [format "%s: %d sinks, target %.1f ps, sinks %.1f ps, %d delay cells more" $name [llength $pins] $target $mean [expr {max($count, 0)}]]
    if {$count > 0} {
      pad_branch $name $count
      incr added $count
    }
  }
  if {!$added} break
  global_connect
  estimate_parasitics -placement
}
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
foreach lane $lanes {
  set pin [sta::db_to_sta_pin [lindex $lane 1]]
  puts [format "%s: %.1f ps at the pin, slew %.1f ps, %.1f ps inside" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max_rise] [lane_latency [get_property $pin slew_max_rise]]]
}

# Port budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Repair behind the tree, hold at both corners
# Every SRAM input needs about 50 ps of hold, so hold repair keeps a margin of 8 ps on top.
source $flow_dir/port_nets.tcl
hold_port_nets
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 8
release_port_nets
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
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
report_clock_skew -include_internal_latency

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/cts.odb
write_def $out/cts.def
