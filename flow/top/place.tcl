# Top placement

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)

source $flow_dir/views.tcl
read_db $out/floorplan.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# First placement, for the chain order
global_placement -density 0.6 -pad_left 1 -pad_right 1
source $flow_dir/scan.tcl
scan_stitch

# Every switching port gets its own buffer in the strip beside its pin
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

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
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v

# Untimed logic stops the flow, once the lanes have a timing view of their own
# The forwarded clocks' ports are endpoints of no path, as every clock source is, and the timer
# also lists pins whose only bound is a set_max_delay, which are timed all the same.
if {[llength [get_lib_cells -quiet */pgen_lane]]} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  with_output_to_variable untimed {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set faults {}
  foreach line [split $untimed "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || $name in $sources} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} continue
    lappend faults $name
  }
  if {[llength $faults]} {
    puts $untimed
    error "the constraints leave [llength $faults] points of the top untimed, such as [lindex $faults 0]"
  }
}
