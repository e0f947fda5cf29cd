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
set die_height [expr {$rows * $row_height + 2.0 * $m}]
puts [format "Lane outline: scan netlist %.1f um2, core %.1f um2 needed, die %.3f x %.3f um, %d rows of %d sites" \
  $cell_area $core_needed $die_width $die_height $rows $sites]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

source $flow_dir/pins.tcl

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance

source $flow_dir/pdn.tcl
source $flow_dir/phy_region.tcl

# Flops become scan flops before placement, so that placement sees their size
source $flow_dir/scan_swap.tcl

report_design_area
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
