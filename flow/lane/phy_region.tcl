# PHY region: the southern share of the core holds the rx_clk logic, near the RX pins, and the
# TX port stage (output registers and the tx_fwd clock gate), near the TX pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set region_top [expr {[$core yMin] + int([$core dy] * $phy_region_share)}]

proc cell_names {cells} {
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} {
      lappend names $name
    }
  }
  return $names
}

# Registers clocked by rx_clk, and the logic that only they read
set core_cone [dict create]
foreach name [cell_names [get_fanin -to [concat [all_registers -clock clk_core -data_pins] [all_outputs]] -only_cells]] {
  dict set core_cone $name 1
}
set members [dict create]
foreach name [cell_names [all_registers -clock rx_clk -cells]] {
  dict set members $name rx
}
foreach name [cell_names [get_fanin -to [all_registers -clock rx_clk -data_pins] -only_cells]] {
  if {![dict exists $core_cone $name] && ![dict exists $members $name]} {
    dict set members $name rx
  }
}

# TX port stage: what drives tx_data and tx_fwd back to the first register or clock gate
set rx_count [dict size $members]
foreach name [cell_names [get_fanin -to [get_ports {tx_data[*] tx_fwd}] -only_cells]] {
  dict set members $name tx
}

set region [odb::dbRegion_create $block phy_region]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $region_top
set group [odb::dbGroup_create $region phy_group]
dict for {name side} $members {
  $group addInst [$block findInst $name]
}
puts [format "PHY region: %d rx_clk cells and %d TX port cells below y = %.2f um" $rx_count \
  [expr {[dict size $members] - $rx_count}] [expr {$region_top / double([$block getDbUnitsPerMicron])}]]

# tx_fwd clock gate
# The gate and the port buffer behind it stand in the second row right at the tx_fwd pin,
# fixed against the placer, so that the forwarded clock runs no wire up the lane. The clock
# stage drives the gate from higher up the tree. The port buffer is kept from repair, which
# would otherwise size it and move it away.
set dbu [$block getDbUnitsPerMicron]
set gate [$block findInst u_tx_phy.u_fwd_gate.u_icg]
set port_cell [[lindex [[[$block findBTerm tx_fwd] getNet] getITerms] 0] getInst]
set pair_width [expr {[[$gate getMaster] getWidth] + [[$port_cell getMaster] getWidth]}]
set pin_box [[lindex [[$block findBTerm tx_fwd] getBPins] 0] getBBox]
set row [lindex [$block getRows] 1]
set site_width_dbu [[$row getSite] getWidth]
lassign [$row getOrigin] row_x row_y
set row_top [expr {$row_y + [[$row getSite] getHeight]}]
set home [expr {$row_x + (([$pin_box xCenter] - $pair_width / 2 - $row_x) / $site_width_dbu) * $site_width_dbu}]

# Taps are the only placed cells yet: take the nearest free sites
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box yMin] < $row_top && [$box yMax] > $row_y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
}
set gate_x ""
for {set step 0} {$step <= 40 && $gate_x eq ""} {incr step} {
  set x [expr {$home + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width_dbu}]
  set free 1
  foreach span $taken {
    if {[lindex $span 0] < $x + $pair_width && [lindex $span 1] > $x} {
      set free 0
    }
  }
  if {$free} {
    set gate_x $x
  }
}
if {$gate_x eq ""} {
  error "no free sites for the tx_fwd clock gate beside its pin"
}
foreach {inst x} [list $gate $gate_x $port_cell [expr {$gate_x + [[$gate getMaster] getWidth]}]] {
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}
$port_cell setDoNotTouch 1
puts [format "tx_fwd clock gate and port buffer at (%.3f, %.3f) um" [expr {$gate_x / double($dbu)}] \
  [expr {$row_y / double($dbu)}]]
