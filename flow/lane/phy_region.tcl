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
