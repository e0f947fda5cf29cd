# Scan chains: one for each clock domain, stitched along a serpentine through the placed scan flops

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(4 * $row_height * $dbu)}]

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

foreach {clock index} $scan_chains {
  # Scan flops of this clock, in bands of four rows, back and forth
  # The last band runs toward the scan output pin, because the chain's last flop drives that
  # pin in function mode as well, and the top carries it on to its own north edge.
  set placed {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend placed [list [expr {$y / $band}] $x $inst]
  }
  set last_band [tcl::mathfunc::max {*}[lmap entry $placed {lindex $entry 0}]]
  set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set east [expr {[$pin_box xMin] > [[$block getDieArea] dx] / 2}]
  set flops {}
  foreach entry $placed {
    lassign $entry row x inst
    set eastward [expr {($last_band - $row) % 2 == 0 ? $east : !$east}]
    lappend flops [list $row [expr {$eastward ? $x : -$x}] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  # scan_in, through its port buffer and the flops, to scan_out
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $previous
  }
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set previous [pin_net [$iterm getInst] Y]
    }
  }
  foreach entry $flops {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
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
  puts "Scan chain $index ($clock): [llength $flops] flops"
}
