# Scan chains: one for each clock domain, stitched group by group through the placed scan flops
#
# A shift path from one clock gate's registers to another's shares only the tree above both
# gates, so the early and late derates on the two branches and the clock uncertainty leave
# its direct QN-to-SI wire short of hold, and hold repair pads it with buffers. Consecutive
# flops behind one gate share that gate's branch and mostly meet hold unaided. So each chain
# runs through the flops of one clock gate at a time. The flops on the ungated tree form pieces
# of the outline, each taken as a group of its own. Groups follow each other along a serpentine
# over their centres, whose last band runs toward the scan output pin, because the chain's last
# flop drives that pin in function mode as well, and the top carries it on to its north edge.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_dbu [expr {int($row_height * $dbu)}]
# Bands of group centres, and pieces of the ungated flops (um)
set group_band [expr {int(20.0 * $dbu)}]
set piece_width [expr {int(26.0 * $dbu)}]

# The net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The clock gate that drives a flop's clock pin, or "" for the ungated tree
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# A group's flops as {x y inst} in a serpentine of bands, from the corner nearest (px, py), or
# for the chain's last group, toward it.
# The band height follows the group's density: a serpentine of n points over w x h runs
# about (h / b) w + n b / 3, least at b = sqrt(3 w h / n).
proc group_order {members px py {toward 0}} {
  set xs [lmap m $members {lindex $m 0}]
  set ys [lmap m $members {lindex $m 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {double($x1 - $x0 + $::row_dbu) * ($y1 - $y0 + $::row_dbu)}]
  set rows [expr {round(sqrt(3.0 * $area / [llength $members]) / $::row_dbu)}]
  set rows [expr {max(4, min(30, $rows))}]
  set band [expr {$rows * $::row_dbu}]
  set best ""
  foreach upward {1 0} {
    foreach eastward {1 0} {
      set keyed {}
      foreach m $members {
        lassign $m x y
        set b [expr {($upward ? $y - $y0 : $y1 - $y) / $band}]
        set east [expr {$b % 2 == 0 ? $eastward : !$eastward}]
        lappend keyed [list $b [expr {$east ? $x : -$x}] $m]
      }
      set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
      lassign [lindex $keyed [expr {$toward ? "end" : 0}] 2] fx fy
      set reach [expr {abs($fx - $px) + abs($fy - $py)}]
      if {$best eq "" || $reach < $best} {
        set best $reach
        set order [lmap k $keyed {lindex $k 2}]
      }
    }
  }
  return $order
}

foreach {clock index} $scan_chains {
  # Scan flops of this clock, by clock gate, and by piece on the ungated tree
  set groups [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set gate [clock_gate $inst]
    if {$gate eq ""} {
      set gate "ungated [expr {$x / $piece_width}] [expr {$y / $group_band}]"
    }
    dict lappend groups $gate [list $x $y $inst]
  }

  # Groups in a serpentine of their centres, the last band toward the scan output pin
  set centres {}
  dict for {gate members} $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / [llength $members]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
    lappend centres [list [expr {$cy / $group_band}] $cx $gate]
  }
  set last_band [tcl::mathfunc::max {*}[lmap entry $centres {lindex $entry 0}]]
  set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set east [expr {[$pin_box xMin] > [[$block getDieArea] dx] / 2}]
  set ordered {}
  foreach entry $centres {
    lassign $entry band cx gate
    set eastward [expr {($last_band - $band) % 2 == 0 ? $east : !$east}]
    lappend ordered [list $band [expr {$eastward ? $cx : -$cx}] $gate]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  # scan_in, through its port buffer and the flops, to scan_out
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $previous
  }
  set start [[lindex [$port_in getBPins] 0] getBBox]
  set px [$start xMin]
  set py [$start yMin]
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set previous [pin_net [$iterm getInst] Y]
      lassign [[$iterm getInst] getLocation] px py
    }
  }
  set flops 0
  set gated 0
  set out_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set last_gate [lindex $ordered end 2]
  foreach entry $ordered {
    set gate [lindex $entry 2]
    if {![string match "ungated *" $gate]} {
      incr gated
    }
    if {$gate eq $last_gate} {
      set members [group_order [dict get $groups $gate] [$out_box xMin] [$out_box yMin] 1]
    } else {
      set members [group_order [dict get $groups $gate] $px $py]
    }
    foreach member $members {
      lassign $member px py inst
      [$inst findITerm SI] connect $previous
      set previous [pin_net $inst QN]
      incr flops
    }
  }

  # The RTL ties scan_out low through a port buffer: that buffer now takes the last flop
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a port buffer"
  }
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "Scan chain $index ($clock): $flops flops in [llength $ordered] groups, $gated of them behind clock gates"
}
