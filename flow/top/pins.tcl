# Top ports

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Ports in a row along one edge, from a start in microns along that edge
proc place_row {names edge start pitch} {
  set layer [dict get {north M5 south M5 west M4 east M4} $edge]
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position $::die_height] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$edge in {west east} ? $position - $pitch : $position + $pitch}]
  }
}

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# PHY ports right under the lane pins that they reach
set phy 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "pgen_lane"} continue
    set box [$iterm getBBox]
    if {[$box yMin] > [[$inst getBBox] yMin]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -force_to_die_boundary
    incr phy
  }
}
puts "placed $phy PHY ports under their lane pins"

# Core clock and reset in the middle of the north edge, fill around them
set middle [expr {$die_width / 2}]
set pitch 0.384
place_row {rst_core_n clk_core} north [expr {$middle - $pitch / 2}] $pitch
set fill_low [concat [ports_like fill_valid] [ports_like fill_last] [lrange [ports_like {fill_data*}] 0 127]]
set fill_high [concat [lrange [ports_like {fill_data*}] 128 end] [ports_like fill_ready]]
place_row [lreverse $fill_low] north [expr {$middle - 1.5 * $pitch - [llength $fill_low] * $pitch}] $pitch
place_row $fill_high north [expr {$middle + 1.5 * $pitch}] $pitch

# Scan on the north edge on both sides of the fill group
# A lane's receive chain leaves through its scan output in function mode too, on the receive
# clock with 300 ps of output delay, so each lane's chains come out on the side of the fill
# group nearer to it: the top's own chains and lanes 0 to 3 to the west, lanes 4 to 7 to the
# east. From the far west lane to one group east of the fill ports the wire took 280 ps.
set scan_west [ports_like scan_en]
set scan_east {}
foreach direction {in out} {
  for {set chain 0} {$chain < 18} {incr chain} {
    if {$chain < 10} {
      lappend scan_west "scan_${direction}\[$chain\]"
    } else {
      lappend scan_east "scan_${direction}\[$chain\]"
    }
  }
}
set fill_west [expr {$middle - 1.5 * $pitch - [llength $fill_low] * $pitch}]
place_row $scan_west north [expr {$fill_west - ([llength $scan_west] + 20) * $pitch}] $pitch
place_row $scan_east north [expr {$middle + ([llength $fill_high] + 20) * $pitch}] $pitch

# Fail stream and global start at the top of the west edge, APB below them
set west [concat [ports_like global_start] [ports_like fail_valid] [ports_like fail_ready] [ports_like {fail_data*}]]
set apb {pclk presetn psel penable pwrite pready pslverr irq}
set west [concat $west $apb [ports_like {paddr*}] [ports_like {pwdata*}] [ports_like {prdata*}]]
place_row $west west [expr {$die_height - 4.0}] $pitch

# Nothing may be left to the placer
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "ports without a place: [lrange $loose 0 9]"
}
