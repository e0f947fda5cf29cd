# Clock tree helpers of the top, shared by the tree and its balance on the routed wires

proc centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A placed clock buffer on input_net, with a new clock net on its output
# The net takes the suffix _out: a cell and a net of one name stop netlist readers.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# The lane's internal latency at its clk_core pin: the mean of the view's earliest and latest
# register at that slew, or nothing for a view without a built tree
proc lane_latency {slew} {
  if {![info exists ::env(LANE_LIB)] || $::env(LANE_LIB) eq ""} {
    return 0.0
  }
  set stream [open $::env(LANE_LIB)]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk_core")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  set sum 0.0
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $body -> template values]} {
      return 0.0
    }
    regexp [string map [list NAME $template] {lu_table_template\(NAME\)\s*.[^.]*?index_1\("([^"]+)"\)}] $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set high [lindex $slews $i]
      if {$slew <= $high || $i == [llength $slews] - 1} {
        set low [lindex $slews [expr {$i - 1}]]
        set share [expr {max(0.0, min(1.0, double($slew - $low) / ($high - $low)))}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 2}]
}

# Members of each column: every clock pin that its branch reaches
proc column_pins {net} {
  set pins {}
  set todo [list $net]
  while {[llength $todo]} {
    set next {}
    foreach net $todo {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
          set output [$inst findITerm GCLK]
        }
        if {$output ne "NULL" && [[$inst getMaster] getName] ne "pgen_lane" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } else {
          lappend pins $iterm
        }
      }
    }
    set todo $next
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay cells go in front of a branch buffer
proc pad_branch {name count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column [$block findInst $name]
  set input [$column findITerm A]
  set net [$input getNet]
  set feed $net
  $input disconnect
  lassign [$column getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set delay ${name}_delay[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${name}_delay*]]
    set net [clock_buffer $delay BUFx4_ASAP7_75t_R [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}] $net]
  }
  $input connect $net
  return $feed
}

# Each column aims at its own lane, and the register branch at the mean of the eight
proc lane_target {index} {
  set lane_pin [get_pins u_lane$index/clk_core]
  return [expr {[get_property $lane_pin arrival_max_rise] + [lane_latency [get_property $lane_pin slew_max_rise]]}]
}
