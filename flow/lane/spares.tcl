# Lane spare islands: two columns and eight rows over the core

source [file dirname $flow_dir]/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_net [[$block findBTerm clk_core] getNet]
set rx_net [[$block findBTerm rx_clk] getNet]

spare_begin
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns) / double($dbu)}]
    set y [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows) / double($dbu)}]
    # The southern rows lie in the receive side of the PHY region
    set clock [expr {$row < $spare_rx_rows ? $rx_net : $core_net}]
    set async {}
    if {$column == 0 && $row == 0} {
      set async [list $rx_net]
    } elseif {$column == 0 && $row == $spare_rows / 2} {
      set async [list $core_net]
    }
    spare_island [format i%02d [expr {$row * $spare_columns + $column}]] $x $y [list $clock] $async
  }
}
spare_end $out/spares.txt
global_connect
