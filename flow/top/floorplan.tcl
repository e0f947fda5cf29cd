# Top floorplan

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source $flow_dir/views.tcl
read_verilog $::env(TOP_NETLIST)
link_design pgen_top
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no abstract of $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

# Stack from south to north
# Every corner steps by 2.16 um in y, a multiple of the row height and the M4 pitch, so that
# rows line up and the SRAMs' M4 pins sit on tracks. The strip under the lanes holds the PHY
# port buffers. The program buffers and the two fail logs, stacked to one buffer's height,
# share one row; the strip above it holds the fill ports' registers and staging.
lassign [master_size pgen_lane] lane_width lane_height
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram_256x64] log_width log_height
if {abs(2 * $log_height - $bank_height) > 0.001} {
  error "two fail logs ([format %.3f [expr {2 * $log_height}]] um) are not one program buffer ([format %.3f $bank_height] um) high"
}
set core_margin 2.16
set port_strip 4.32
set tree_strip 8.64
set north_strip 4.32
set lane_y [expr {$core_margin + $port_strip}]
set bank_y [snap_up [expr {$lane_y + $lane_height + $tree_strip}] 2.16]
set core_top [snap_up [expr {$bank_y + $bank_height + $north_strip}] 2.16]
set die_height [expr {$core_top + $core_margin}]

# Lane row
# Lane corners step by 0.432 um, a multiple of the site width and the M5 pitch, so the lanes'
# own pin tracks line up with the top's.
set grid_x 0.432
set lane_pitch [snap_up [expr {$lane_width + 4.5}] $grid_x]
if {$lane_pitch - $lane_width > 10.0} {
  error "lane pitch [format %.3f $lane_pitch] leaves more than 10 um between lanes"
}
set row_width [expr {7 * $lane_pitch + $lane_width}]
set die_width [snap_up [expr {$row_width + 2 * ($core_margin + 6.0)}] $grid_x]
set lane_x0 [snap_up [expr {($die_width - $row_width) / 2}] $grid_x]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "die [format %.3f $die_width] x [format %.3f $die_height] um"

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 2.16 -halo_width_y 1.35

source $flow_dir/pdn.tcl

# Flops become scan flops before placement, so that placement sees their size
source $flow_dir/scan.tcl
scan_swap
global_connect

report_design_area
write_db $out/floorplan.odb
write_def $out/floorplan.def
