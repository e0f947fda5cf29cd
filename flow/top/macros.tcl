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

# Program buffer pairs north of their lane
# The west buffer is mirrored, so both pin edges face the read mux and fill staging in the
# channel between them.
set bank_channel 14.04
dict for {index lane} $lanes {
  set pair [by_name [dict get $banks [$lane getName]]]
  if {[llength $pair] != 2} {
    error "lane $index has [llength $pair] program buffers"
  }
  set middle [expr {$lane_x0 + $index * $lane_pitch + $lane_width / 2}]
  set west [snap_up [expr {$middle - $bank_channel / 2 - $bank_width}] $grid_x]
  set east [snap_up [expr {$west + $bank_width + $bank_channel}] $grid_x]
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $west $bank_y] -orientation MY
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $east $bank_y] -orientation R0
}

# Fail logs at the west end of the north band, pins facing across their own channel
set logs [by_name $logs]
set log_channel 10.8
set log_west [snap_up [expr {$core_margin + 1.0}] $grid_x]
set log_east [snap_up [expr {$log_west + $log_width + $log_channel}] $grid_x]
place_macro -macro_name [[lindex $logs 0] getName] -location [list $log_west $log_y] -orientation MY
place_macro -macro_name [[lindex $logs 1] getName] -location [list $log_east $log_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
