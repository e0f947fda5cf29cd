# Macro placement, at the stack that floorplan.tcl works out

set block [ord::get_db_block]

proc clocked {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# Lane order from the PHY clock that reaches each lane
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pgen_lane"} continue
  foreach bterm [[[$inst findITerm rx_clk] getNet] getBTerms] {
    if {[regexp {^rx_clk(\d+)$} [$bterm getName] -> index]} {
      dict set lanes $index $inst
    }
  }
}
if {[dict size $lanes] != 8} {
  error "found [dict size $lanes] lanes on rx_clk ports, not 8"
}

# Each program buffer belongs to the lane that its read data reaches through the read mux
proc lane_fed_by {sram} {
  set todo [list [[$sram findITerm {rd_out[0]}] getNet]]
  for {set depth 0} {$depth < 6 && [llength $todo]} {incr depth} {
    set next {}
    foreach net $todo {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "pgen_lane"} {
          return $inst
        }
        if {[[$inst getMaster] isBlock] || [clocked $inst]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set todo $next
  }
  error "[$sram getName] reaches no lane's prog_data"
}

set banks {}
set logs {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { dict lappend banks [[lane_fed_by $inst] getName] $inst }
    fakeram_256x64 { lappend logs $inst }
  }
}

# Lane row along the south edge, lane 0 west
dict for {index inst} $lanes {
  set x [expr {$lane_x0 + $index * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0
}
puts "lanes at pitch [format %.3f $lane_pitch] um, [format %.3f [expr {$lane_pitch - $lane_width}]] um apart, from x [format %.3f $lane_x0]"

# Fail logs at the west end of the buffer row, one on the other, pins facing the west edge
# where the fail stream and APB ports stand, across a channel that holds their logic
set logs [by_name $logs]
if {[llength $logs] != 2} {
  error "found [llength $logs] fail logs, not 2"
}
set log_channel 8.64
set log_x [snap_up [expr {$core_margin + $log_channel}] $grid_x]
# The upper log is mirrored top to bottom, so the two logs meet at their top edges. A log's
# bottom pin (rd_out[0]) lies 0.05 um from its edge inside its VSS stripe, and with the other
# log's obstruction right below it the router could not reach it (a short on M4 at the seam).
# Abutted, the two obstructions broke the M4 spacing, so the upper log stands 0.072 um higher,
# which also puts its mirrored M4 pins back on the M4 tracks (0.012 um past each 0.048 um).
set log_seam 0.072
place_macro -macro_name [[lindex $logs 0] getName] -location [list $log_x $bank_y] -orientation R0
place_macro -macro_name [[lindex $logs 1] getName] -location [list $log_x [expr {$bank_y + $log_height + $log_seam}]] -orientation MX

# Program buffer pairs north of their lane
# The west buffer is mirrored, so both pin edges face the read mux in the channel between
# them. A pair stands centred over its lane unless the fail logs or the pair west of it push it
# east: it then keeps log_gap from the logs' back or pair_gap from the pair west of it, and
# moves no farther. Its channel must still lie over its own lane.
set bank_channel 14.04
set log_gap 1.08
set pair_gap 4.32
set west_limit [expr {$log_x + $log_width + $log_gap}]
dict for {index lane} $lanes {
  set pair [by_name [dict get $banks [$lane getName]]]
  if {[llength $pair] != 2} {
    error "lane $index has [llength $pair] program buffers"
  }
  set lane_x [expr {$lane_x0 + $index * $lane_pitch}]
  set middle [expr {$lane_x + $lane_width / 2}]
  set west [snap_up [expr {max($middle - $bank_channel / 2 - $bank_width, $west_limit)}] $grid_x]
  set east [snap_up [expr {$west + $bank_width + $bank_channel}] $grid_x]
  set channel_middle [expr {($west + $bank_width + $east) / 2}]
  if {$channel_middle > $lane_x + $lane_width} {
    error "the channel of lane $index's program buffers stands east of the lane"
  }
  if {$east + $bank_width > $die_width - $core_margin - 0.5} {
    error "lane $index's program buffers reach past the core"
  }
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $west $bank_y] -orientation MY
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $east $bank_y] -orientation R0
  puts [format "lane %d buffers at x %.3f and %.3f, channel middle %.3f um east of the lane's" \
    $index $west $east [expr {$channel_middle - $middle}]]
  set west_limit [expr {$east + $bank_width + $pair_gap}]
}

# The clk_core trunk comes down the middle of the die: no memory may stand there
set middle_x [expr {$die_width / 2}]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeram_256x64}} continue
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) - 2.0 < $middle_x && $middle_x < [$box xMax] / double($dbu) + 2.0} {
    error "[$inst getName] stands in the clock trunk's path at x [format %.3f $middle_x]"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
