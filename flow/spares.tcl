# Spare cell islands, shared by the lane and the top

# One island: 17 spares and the tie cell, all RVT
set spare_island_cells {
  SDFHx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1
  AO22x1 AO22x1 XOR2x2 INVx1 INVx1 INVx3 BUFx2 BUFx4
}
set spare_threshold R

# Sites taken by fixed cells, macros and blockages, as x spans in each band of one row height
proc spare_taken_spans {} {
  set block [ord::get_db_block]
  set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
        set halo [$inst getHalo]
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set spans [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set band [expr {$y0 / $::spare_row_height}]} {$band * $::spare_row_height < $y1} {incr band} {
      dict lappend spans $band [list $x0 $x1]
    }
  }
  return $spans
}

proc spare_band {row} {
  return [expr {[[$row getBBox] yMin] / $::spare_row_height}]
}

proc spare_spans_of {spans row} {
  set band [spare_band $row]
  if {[dict exists $spans $band]} {
    return [dict get $spans $band]
  }
  return {}
}

# The free x nearest to x_target in a row for a cell of this width, or "" within the reach
proc spare_free_x {row spans width x_target reach} {
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set home [expr {$origin + (($x_target - $origin) / $site) * $site}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach x [list [expr {$home + $step * $site}] [expr {$home - $step * $site}]] {
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
      set free 1
      foreach span $spans {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
      if {$free} {
        return $x
      }
    }
  }
  return ""
}

# Places a cell at the free sites nearest to (x, y), fixed, in the row's orientation
proc spare_place {inst x_target y_target spans_name} {
  upvar $spans_name spans
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set reach [expr {8 * [$block getDbUnitsPerMicron]}]
  set rows {}
  foreach row [$block getRows] {
    set dy [expr {abs([[$row getBBox] yMin] - $y_target)}]
    if {$dy < 16 * $::spare_row_height} {
      lappend rows [list $dy $row]
    }
  }
  set best ""
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy row
    set x [spare_free_x $row [spare_spans_of $spans $row] $width $x_target $reach]
    if {$x eq ""} continue
    set cost [expr {abs($x - $x_target) + $dy}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $x]
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName] near ($x_target, $y_target)"
  }
  lassign $best cost row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend spans [spare_band $row] [list $x [expr {$x + $width}]]
}

proc spare_master {base} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$::spare_threshold]
  if {$master eq "NULL"} {
    error "no cell $base"
  }
  return $master
}

# An island of spares around (x, y) in um, its flops on the given clock nets (one flop per
# net, SDFHx1 from the island's list first), and any asynchronous-reset flops on their nets.
# Every input is tied low, the asynchronous flops' set and reset high.
proc spare_island {name x y clock_nets {async_nets {}}} {
  global spare_island_cells spare_spans spare_record
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {int($x * $dbu)}]
  set y [expr {int($y * $dbu)}]

  set cells {}
  set clocks {}
  foreach base $spare_island_cells {
    if {$base eq "SDFHx1"} continue
    lappend cells $base
  }
  foreach net $clock_nets {
    set cells [linsert $cells 0 SDFHx1]
    lappend clocks $net
  }
  foreach net $async_nets {
    set cells [linsert $cells 0 DFFASRHQNx1]
  }
  set clocks [concat $async_nets $clocks]

  set low [odb::dbNet_create $block spare_${name}_low]
  set tie [odb::dbInst_create $block [spare_master TIELOx1] spare_${name}_TIELOx1_0]
  [$tie findITerm L] connect $low
  set high ""
  if {[llength $async_nets]} {
    set high [odb::dbNet_create $block spare_${name}_high]
    set tie_high [odb::dbInst_create $block [spare_master TIEHIx1] spare_${name}_TIEHIx1_0]
    [$tie_high findITerm H] connect $high
  }

  set count [dict create]
  set placed {}
  foreach base $cells {
    dict incr count $base
    set index [expr {[dict get $count $base] - 1}]
    set inst [odb::dbInst_create $block [spare_master $base] spare_${name}_${base}_$index]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect [lindex $clocks 0]
        set clocks [lrange $clocks 1 end]
      } elseif {$pin in {SETN RESETN}} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    lappend placed $inst
  }
  lappend placed $tie
  if {$high ne ""} {
    lappend placed $tie_high
  }

  foreach inst $placed {
    spare_place $inst $x $y spare_spans
    set master [$inst getMaster]
    # The tree builder stops on a dont-touch flop, so flops stay free
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] inst_x inst_y
    lappend spare_record [list [$inst getName] [$master getName] $inst_x $inst_y [$inst getOrient]]
  }
  foreach net [list $low $high] {
    if {$net ne ""} {
      $net setDoNotTouch 1
    }
  }
  lappend ::spare_centres [list $name $x $y]
}

proc spare_begin {} {
  set ::spare_spans [spare_taken_spans]
  set ::spare_record {}
  set ::spare_centres {}
}

# Writes the spares' masters and places, and reports how far the registers lie from an island
proc spare_end {record_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $record_file w]
  foreach entry $::spare_record {
    puts $file [join $entry " "]
  }
  close $file

  set distances {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    foreach centre $::spare_centres {
      set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances [expr {$nearest / double($dbu)}]
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  puts [format "spares: %d cells in %d islands; registers to the nearest island: median %.1f um, 99%% %.1f um, farthest %.1f um" \
    [llength $::spare_record] [llength $::spare_centres] [lindex $distances [expr {$count / 2}]] \
    [lindex $distances [expr {int($count * 0.99)}]] [lindex $distances end]]
}

# Every spare still has the master and place that it was given
proc spare_check {record_file} {
  set block [ord::get_db_block]
  set file [open $record_file]
  set moved 0
  set count 0
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name master x y orient
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "spare $name: missing"
      incr moved
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] ne $master || $inst_x != $x || $inst_y != $y || [$inst getOrient] ne $orient} {
      puts "spare $name: now [[$inst getMaster] getName] at $inst_x $inst_y [$inst getOrient], was $master at $x $y $orient"
      incr moved
    }
  }
  close $file
  if {$count == 0 || $moved} {
    error "spares: $moved of $count changed since they were placed"
  }
  puts "spares: all $count kept their master and place"
}
