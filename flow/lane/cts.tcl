# Lane clock trees, repair behind them and detailed placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(LANE_OUT)
set_thread_count $::env(NUM_CORES)

source $flow_dir/libraries.tcl
read_db $out/3_2_detail_place.odb
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# The PHY region has steered the placement. New clock and repair cells join no group, and the
# legalizer would push them out of the region, away from the receive registers, so it goes now.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Bank clock gates take the stronger cell before the trees are built
set gate_master [[ord::get_db] findMaster $bank_gate_cell]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch $kept_gates [$inst getName]] < 0} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "bank clock gates on $bank_gate_cell: $swapped"

# TX port stage
# Placement repair leaves the tx_data port buffers at BUFx2, and an SDFHx1 launches slowly into
# the scan wire that shares its output. Both slow the launch at SS far more than they help hold
# at FF, and the PHY's window is narrow. The registers take the x3 flop before the trees are
# built, and the port buffers go back to the port buffer cell, held from repair.
set tx_registers {}
foreach pin [get_fanin -to [get_ports {tx_data[*]}] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend tx_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach name $tx_registers {
  set inst [$block findInst $name]
  regsub {^SDFHx1_} [[$inst getMaster] getName] SDFHx3_ strong
  $inst swapMaster [[ord::get_db] findMaster $strong]
}
set port_master [[ord::get_db] findMaster $port_buffer]
foreach port [get_ports {tx_data[*]}] {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    [$iterm getInst] swapMaster $port_master
    [$iterm getInst] setDoNotTouch 1
  }
}
puts "TX port registers on the x3 flop: [llength $tx_registers]"
detailed_placement

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_sink_slew $clock_sink_slew
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Forwarded clock gate
# The tree builder takes the tx_fwd gate for a register and hangs it on the TX port registers'
# own leaf, so tx_fwd leaves the gate and its port buffer about 55 ps (SS) after those registers
# launch, and hold repair pads every tx_data bit to match. The gate moves up the tree to the
# latest net from which tx_fwd still leaves no earlier than the registers' mean clock arrival.
set tx_clock_pins [lmap name $tx_registers {get_pins $name/CLK}]

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return NULL
}

set fwd_clock_pin [[$block findInst u_tx_phy.u_fwd_gate.u_icg] findITerm CLK]
set fwd_net [$fwd_clock_pin getNet]
set candidate [clock_parent $fwd_net]
while {$candidate ne "NULL"} {
  $fwd_clock_pin disconnect
  $fwd_clock_pin connect $candidate
  estimate_parasitics -placement
  set lead [expr {[get_property [get_ports tx_fwd] arrival_max_rise] - [mean_arrival $tx_clock_pins]}]
  puts [format "tx_fwd gate on %s: tx_fwd %.1f ps after the TX port registers" [$candidate getName] $lead]
  if {$lead < 0} {
    break
  }
  set fwd_net $candidate
  set candidate [clock_parent $candidate]
}
$fwd_clock_pin disconnect
$fwd_clock_pin connect $fwd_net
estimate_parasitics -placement
puts [format "tx_fwd gate on %s, TX port registers at %.1f ps, tx_fwd at %.1f ps" [$fwd_net getName] \
  [mean_arrival $tx_clock_pins] [get_property [get_ports tx_fwd] arrival_max_rise]]

# Port budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 2 -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/4_cts.odb
write_def $out/4_cts.def
