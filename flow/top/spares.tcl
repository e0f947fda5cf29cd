# Top spare islands, only where the top's own logic stands

source [file dirname $flow_dir]/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm clk_core] getNet]
set apb_net [[$block findBTerm pclk] getNet]

proc ram_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no memory $name"
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

spare_begin

# Each buffer pair's channel, at the buffer row's middle height
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [ram_box u_bank$lane.u_buffer0.u_ram] west_x0 band_bottom west_x1 band_top
  lassign [ram_box u_bank$lane.u_buffer1.u_ram] east_x0
  spare_island channel$lane [expr {($west_x1 + $east_x0) / 2}] [expr {($band_bottom + $band_top) / 2}] [list $core_net]
}

# Beside the register file, at the buffer row's south edge in the gaps either side of the
# trunk's gap
foreach {west east name async} {2 3 registers_west 1 4 5 registers_east 0} {
  set x0 [lindex [ram_box u_bank$west.u_buffer1.u_ram] 2]
  lassign [ram_box u_bank$east.u_buffer0.u_ram] x1 band_bottom
  set async_nets [expr {$async ? [list $core_net] : {}}]
  spare_island $name [expr {($x0 + $x1) / 2}] [expr {$band_bottom + 1.5}] [list $core_net $core_net] $async_nets
}

# The fill staging, in the north strip above its cells
set core [$block getCoreArea]
set fill_x {}
foreach inst [$block getInsts] {
  if {[string match u_fill.* [$inst getName]]} {
    lappend fill_x [lindex [$inst getLocation] 0]
  }
}
set fill_x [expr {[tcl::mathop::+ {*}$fill_x] / double([llength $fill_x]) / $dbu}]
lassign [ram_box u_bank0.u_buffer0.u_ram] - - - band_top
spare_island fill $fill_x [expr {($band_top + [$core yMax] / double($dbu)) / 2}] [list $core_net $core_net]

# The fail stream and the APB side, in the west channel beside the fail logs
lassign [ram_box u_fail_log.u_log0.u_ram] log_x0 log0_y0 - log0_y1
lassign [ram_box u_fail_log.u_log1.u_ram] - log1_y0 - log1_y1
set y [expr {([tcl::mathfunc::min $log0_y0 $log1_y0] + [tcl::mathfunc::max $log0_y1 $log1_y1]) / 2}]
spare_island fail [expr {([$core xMin] / double($dbu) + $log_x0) / 2}] $y [list $core_net $apb_net] [list $apb_net]

spare_end $out/spares.txt
global_connect
