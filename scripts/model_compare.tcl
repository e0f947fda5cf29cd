# Boundary paths of the lanes in func mode at one corner, timed flat or on the lane's timing model

set out $::env(COMPARE_OUT)
set side $::env(COMPARE_SIDE)
file mkdir $out

# Cells, SRAMs and the lane, as its routed netlist or as its model
foreach lib [concat $::env(COMPARE_LIBS) $::env(COMPARE_MACRO_LIBS)] {
  read_liberty $lib
}
if {$side eq "flat"} {
  read_verilog $::env(COMPARE_LANE_NETLIST)
} elseif {$side eq "model"} {
  read_liberty $::env(COMPARE_LANE_MODEL)
} else {
  error "COMPARE_SIDE is $side, not flat or model"
}
read_verilog $::env(COMPARE_TOP_NETLIST)
link_design pgen_top

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == pgen_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
  error "[llength $lanes] lane instances in the top, not 8"
}

# Parasitics by path, the top's first as in the flat timing check
read_spef $::env(COMPARE_TOP_SPEF)
if {$side eq "flat"} {
  foreach lane $lanes {
    read_spef -path $lane $::env(COMPARE_LANE_SPEF)
  }
}

# Constraints behind a built tree. The flat side narrows the port budgets to the top's own
# registers (flat_port_reference.tcl) as the flat timing check does, so that both sides see the
# same budgets.
set ::clock_tree_built 1
set sdc $::env(COMPARE_SDC)
if {$side eq "flat"} {
  set ::flat_lanes $lanes
  set reader [open $sdc]
  set constraints [read $reader]
  close $reader
  set helper "source /opt/signoff/sdc.tcl"
  if {[llength [lsearch -all -exact [split $constraints "\n"] $helper]] != 1} {
    error "$sdc does not source the arrival helper on one line of its own"
  }
  set sdc $out/flat.sdc
  set writer [open $sdc w]
  puts $writer [string map [list $helper "$helper\nsource [file normalize scripts/flat_port_reference.tcl]"] $constraints]
  close $writer
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Names as written, brackets included
proc literal {name} {
  string map {[ \\[ ] \\]} $name
}

proc one_pin {name} {
  set pin [get_pins -quiet [literal $name]]
  if {[llength $pin] != 1} {
    error "no pin $name in the $::side session"
  }
  return $pin
}

proc one_port {name} {
  set port [get_ports -quiet [literal $name]]
  if {[llength $port] != 1} {
    error "no port $name in the $::side session"
  }
  return $port
}

# A lane register by its source name. Synthesis appends the kind of flop ($_DFF_P_, $_SDFF_PP0_).
proc lane_register {lane name} {
  set found {}
  foreach cell [get_cells -quiet [literal $lane/$name]*] {
    if {[regsub {\$[^/]*$} [get_full_name $cell] {}] eq "$lane/$name"} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name in $lane, not 1"
  }
  return [lindex $found 0]
}

proc in_lane {name} {
  foreach lane $::lanes {
    if {[string first "$lane/" $name] == 0} {
      return 1
    }
  }
  return 0
}

proc lane_pin_of {path} {
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(u_lane\d+)/[^/]+$} $name -> lane] && $lane in $::lanes} {
      return $name
    }
  }
  return ""
}

# Worst path of a check, with its report and its clock reconvergence credit. The report selects
# that one path again by its ends and lane pin, and must show it with the same slack.
set figures {}
set report [open $out/paths.rpt w]
proc time_path {figure label check selection {lane_pin ""}} {
  set delay [dict get {setup max hold min} $check]
  set path ""
  foreach candidate [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    error "$figure ($label): no $check path in the $::side session"
  }

  set start [get_property $path startpoint]
  set start_port [get_ports -quiet [literal [get_full_name $start]]]
  set again [list -from [expr {[llength $start_port] ? $start_port : [$start instance]}]]
  if {$lane_pin eq ""} {
    set lane_pin [lane_pin_of $path]
  }
  if {$lane_pin eq ""} {
    error "$figure ($label): the $check path crosses no lane pin"
  }
  set end [get_property $path endpoint]
  if {$lane_pin ni [list [get_full_name $start] [get_full_name $end]]} {
    lappend again -through [one_pin $lane_pin]
  }
  lappend again -to $end
  with_output_to_variable text {report_checks {*}$again -path_delay $delay -digits 2}
  puts $::report "$figure: $label ($check)\n$text"
  set slacks [regexp -all -inline {\n\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  if {[llength $slacks] != 2 || abs([lindex $slacks 1] - [get_property $path slack]) > 0.01} {
    error "$figure ($label): the report does not show the one $check path found"
  }
  if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    error "$figure ($label): no clock reconvergence pessimism in the report"
  }

  dict set ::figures $figure [list $label $check [get_property $path slack] \
    [get_full_name $start] $lane_pin [get_full_name $end]]
  dict set ::figures ${figure}_crpr [list $label crpr [expr {abs($credit)}] - - -]
  return $path
}

# Fixed paths of lane 0
set lane u_lane0
set rx_port rx_data0\[28\]
set rx_pin $lane/rx_data\[28\]
set rx_register u_rx_align.port_q\[28\]
set tx_setup_register u_tx_phy.tx_data\[11\]
set tx_setup_pin $lane/tx_data\[11\]
set tx_setup_port tx_data0\[11\]
set tx_hold_register u_tx_phy.tx_data\[14\]
set tx_hold_pin $lane/tx_data\[14\]
set tx_hold_port tx_data0\[14\]

if {$side eq "flat"} {
  set rx_path [list -from [one_port $rx_port] -through [one_pin $rx_pin] -to [lane_register $lane $rx_register]]
  set tx_setup_path [list -from [lane_register $lane $tx_setup_register] -through [one_pin $tx_setup_pin] -to [one_port $tx_setup_port]]
  set tx_hold_path [list -from [lane_register $lane $tx_hold_register] -through [one_pin $tx_hold_pin] -to [one_port $tx_hold_port]]
} else {
  set rx_path [list -from [one_port $rx_port] -to [one_pin $rx_pin]]
  set tx_setup_path [list -through [one_pin $tx_setup_pin] -to [one_port $tx_setup_port]]
  set tx_hold_path [list -through [one_pin $tx_hold_pin] -to [one_port $tx_hold_port]]
}

time_path rx_input "$rx_port to $lane $rx_register" setup $rx_path $rx_pin
set tx_path [time_path tx_output "$lane $tx_setup_register to $tx_setup_port" setup $tx_setup_path $tx_setup_pin]
time_path tx_output_hold "$lane $tx_hold_register to $tx_hold_port" hold $tx_hold_path $tx_hold_pin

# Data arrival at the first top cell behind the lane's transmit pin
set behind ""
foreach point [get_property $tx_path points] {
  set pin [get_property $point pin]
  set name [get_full_name $pin]
  if {[in_lane $name] || $name eq $tx_setup_port} continue
  if {[get_property $pin direction] eq "input"} {
    set behind [list $name [get_property $point arrival]]
  }
  break
}
if {$behind eq ""} {
  error "no top cell behind $tx_setup_pin on the path to $tx_setup_port"
}
dict set figures tx_output_arrival [list "$tx_setup_pin to the first top cell" arrival [lindex $behind 1] \
  [lindex [dict get $figures tx_output] 3] $tx_setup_pin [lindex $behind 0]]

# Worst paths between the top's own registers and the lanes' pins. The model side finds them, and
# the flat side times the same register and lane pin through the lane's own logic.
if {$side eq "model"} {
  set own_clock_pins {}
  set own_data_pins {}
  foreach {kind pins} [list clock [all_registers -clock_pins -edge_triggered] data [all_registers -data_pins -edge_triggered]] {
    foreach pin $pins {
      if {[in_lane [get_full_name $pin]] || [string match fakeram* [get_property [$pin instance] ref_name]]} continue
      lappend own_${kind}_pins $pin
    }
  }
  set lane_inputs {}
  set lane_clocks {}
  foreach instance $lanes {
    foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend lane_clocks $pin
      } else {
        lappend lane_inputs $pin
      }
    }
  }
  set into_path [list -from $own_clock_pins -to $lane_inputs]
  set into_pin ""
  set out_of_path [list -from $lane_clocks -to $own_data_pins]
  set out_of_pin ""
} else {
  # The model session's picks
  set picks {}
  set reader [open $::env(COMPARE_PICKS)]
  gets $reader
  while {[gets $reader line] >= 0} {
    lassign [split $line "\t"] figure - - - startpoint lane_pin endpoint
    dict set picks $figure [list $startpoint $lane_pin $endpoint]
  }
  close $reader
  foreach figure {into_lane out_of_lane} {
    if {![dict exists $picks $figure] || [lindex [dict get $picks $figure] 1] eq ""} {
      error "$::env(COMPARE_PICKS) has no $figure path with a lane pin"
    }
  }
  lassign [dict get $picks into_lane] startpoint into_pin
  set into_path [list -from [[one_pin $startpoint] instance] -through [one_pin $into_pin]]
  lassign [dict get $picks out_of_lane] - out_of_pin endpoint
  set out_of_path [list -through [one_pin $out_of_pin] -to [one_pin $endpoint]]
}
set into [time_path into_lane "worst top register to a lane pin" setup $into_path $into_pin]
set out_of [time_path out_of_lane "worst lane pin to a top register" setup $out_of_path $out_of_pin]
if {[in_lane [get_full_name [get_property $into startpoint]]] || ![in_lane [get_full_name [get_property $into endpoint]]]} {
  error "into_lane: the path does not run from a top register into a lane"
}
if {![in_lane [get_full_name [get_property $out_of startpoint]]] || [in_lane [get_full_name [get_property $out_of endpoint]]]} {
  error "out_of_lane: the path does not run out of a lane into a top register"
}
close $report

# Figures, written whole or not at all
set writer [open $out/paths.tsv.new w]
puts $writer [join {figure check value_ps label startpoint lane_pin endpoint} "\t"]
dict for {figure row} $figures {
  lassign $row label check value startpoint lane_pin endpoint
  puts $writer [join [list $figure $check [format %.2f $value] $label $startpoint $lane_pin $endpoint] "\t"]
}
close $writer
file rename -force $out/paths.tsv.new $out/paths.tsv
