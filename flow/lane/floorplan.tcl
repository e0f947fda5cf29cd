# Lane floorplan: outline, pins, taps, power grid, PHY region, scan flops

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LANE_OUT)
set_thread_count $::env(NUM_CORES)

source $flow_dir/libraries.tcl
read_verilog $::env(LANE_NETLIST)
link_design pgen_lane
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Outline
# Routed cells grow by routed_growth over the scan netlist, so the core holds the synthesized
# cells, with each DFFHQNx<n> at the size of its scan twin, grown and at target_utilization.
set db [ord::get_db]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_needed [expr {$cell_area * (1.0 + $routed_growth) / $target_utilization}]

# Die width w with (w - 2m)(3w - 2m) = core area, rounded up to whole sites and rows
set m $core_margin
set a $outline_ratio
set b [expr {-2.0 * $m * (1.0 + $a)}]
set c [expr {4.0 * $m * $m - $core_needed}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set sites [expr {int(ceil(($die_width - 2.0 * $m) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $m}]
set rows [expr {int(ceil(($a * $die_width - 2.0 * $m) / $row_height))}]
puts [format "Lane outline: scan netlist %.1f um2, core %.1f um2 needed, %d rows of %d sites" \
  $cell_area $core_needed $rows $sites]

# The routed lane set the outline, and the top places with its abstract, so the size stays
# fixed while the netlist moves a little. The figures above show how far it has moved.
if {[info exists fixed_rows]} {
  set rows $fixed_rows
  set sites $fixed_sites
  set die_width [expr {$sites * $site_width + 2.0 * $m}]
}
set die_height [expr {$rows * $row_height + 2.0 * $m}]
puts [format "Lane die: %.3f x %.3f um, %d rows of %d sites" $die_width $die_height $rows $sites]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

source $flow_dir/pins.tcl

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance

source $flow_dir/pdn.tcl

# Port buffers
# Every switching port meets a buffer at its pin. They go in ahead of the PHY region, so that
# the buffers of the PHY pins join it.
buffer_ports -inputs -outputs

# The scan_in pins drive nothing until the chains are stitched, so buffer_ports passes them by.
# Their buffers go in by hand, and each chain starts behind its buffer.
set block [ord::get_db_block]
foreach {clock index} $scan_chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_in_${index}_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_${index}_buffered"]
}

source $flow_dir/phy_region.tcl

# Flops become scan flops before placement, so that placement sees their size
source $flow_dir/scan_swap.tcl

# scan_en is held by case analysis, which keeps buffer_ports off it, so its buffer goes in by
# hand once every scan flop hangs on the port. Repair builds the tree behind it.
set dbu [$block getDbUnitsPerMicron]
set scan_pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port \
  -location [list [expr {[$scan_pin xCenter] / double($dbu)}] [expr {[$scan_pin yMin] / double($dbu) - 1.0}]]

# Repair would take a port buffer out, or hang logic on the pin beside it, so the nets between
# the pins and their buffers are kept from it. The clock pins stay free for the trees.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk_core rx_clk}} {
    $net setDoNotTouch 1
  }
}

report_design_area
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
