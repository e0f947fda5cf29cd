# Lane pins: PHY on the south edge, program read, control, status and scan on the north edge

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Signal ports whose names match, bus bits in index order
proc ports_like {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Bits low to high of a bus
proc bus_bits {name low high} {
  set names {}
  for {set index $low} {$index <= $high} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}

# Ports spread evenly from x0 to x1 along the south or north edge
proc place_span {names edge x0 x1} {
  set count [llength $names]
  set pitch [expr {($x1 - $x0) / double(max($count, 1))}]
  set y [expr {$edge eq "south" ? 0.0 : $::die_height}]
  set x [expr {$x0 + $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set middle [expr {$die_width / 2.0}]
set left $pin_margin
set right [expr {$die_width - $pin_margin}]

# South edge
# TX group west of the RX group, each clock pin in the middle of its group
set tx_group [concat [bus_bits tx_data 0 19] tx_fwd [bus_bits tx_data 20 39]]
set rx_group [concat rx_rst_n [bus_bits rx_data 0 19] rx_clk [bus_bits rx_data 20 39]]
place_span $tx_group south $left [expr {$middle - 0.5}]
place_span $rx_group south [expr {$middle + 0.5}] $right

# North edge
# clk_core takes the middle. Program reads lie west of it, over the transmit column; control,
# status and fail records lie east of it, over the compare logic.
set west_group [ports_like prog_data* prog_addr* prog_buf prog_rd_en seq_swap seq_start lane_id*]
set east_group [ports_like core_rst_n cfg_wr_en cfg_rd_en cfg_addr* cfg_wdata* cfg_rdata* cnt_snap cnt_clear \
  bond_release bond_ready stat_* fail_rec_valid fail_rec_ready fail_rec_data* scan_en scan_in* scan_out*]
place_span $west_group north $left [expr {$middle - 0.3}]
place_pin -pin_name clk_core -layer $pin_layer -location [list $middle $die_height] -force_to_die_boundary
place_span $east_group north [expr {$middle + 0.3}] $right

# Every signal port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin place"
  }
}
