# Top placement

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)

source $flow_dir/views.tcl
read_db $out/floorplan.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# Until the tree is built, a macro's clock pin sees the slew of the whole unbuffered net
# (5.8 ns), and the lane's and the SRAMs' views read their clock-to-output at that slew. The
# tree will give them about 30 ps.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {[$iterm isInputSignal] && [get_property $pin is_register_clock]} {
      lappend macro_clocks $pin
    }
  }
}
set_assigned_transition 30 $macro_clocks

# First placement, for the chain order
global_placement -density 0.6 -pad_left 1 -pad_right 1
source $flow_dir/scan.tcl
scan_stitch
source $flow_dir/spares.tcl

# Every switching port gets its own buffer in the strip beside its pin, and from here on it
# stays the cell next to its port
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
source $flow_dir/port_nets.tcl
hold_port_nets

# Timing-driven placement from the first one
global_placement -timing_driven -incremental -density 0.6 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
release_port_nets
detailed_placement
check_placement
check_port_drivers

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Port and repair buffers come without supply connections
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
