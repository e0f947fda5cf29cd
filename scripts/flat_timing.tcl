# Flat timing of the routed top with each lane copy's routed netlist and parasitics, one mode and corner

set out $::env(FLAT_OUT)
set mode $::env(SIGNOFF_MODE)
file mkdir $out

# Cells, SRAMs and both levels' netlists
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pgen_top

# Parasitics by path
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == pgen_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
  error "[llength $lanes] lane instances in the top, not 8"
}

# The top's parasitics go first. Read after a lane's, they leave the nets through that lane's
# ports partly annotated.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [open $out/unannotated.txt w]
puts $unannotated $annotation
close $unannotated

# Drivers without parasitics, by class. A pin without a net (no_net) or a driver alone on its net
# (no_load) has no wire in the layout. A net with a load or a lane port (load, port), a partly
# annotated one (partial) and a name that can't be found (unknown) are routed nets whose
# parasitics were lost, and the report fails them.
set drivers {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
  } elseif {[info exists section] && [string trim $line] ne ""} {
    lappend drivers $section [string trim $line]
  }
}

set classes [dict create no_net 0 no_load 0 load 0 port 0 partial 0 unknown 0]
set listing [open $out/unannotated.tsv w]
puts $listing "driver\tcell\tpin\tlevel\tinstance\tnet\tloads\tclass"
foreach {section name} $drivers {
  # Brackets in the reported names are literal, not a pattern
  set pin [get_pins -quiet [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    dict incr classes unknown
    puts $listing [join [list $name - - - - - - unknown] "\t"]
    continue
  }

  # Level and instance as the level's own layout names them
  set instance [get_full_name [$pin instance]]
  set level [current_design]
  foreach lane $lanes {
    if {[string first "$lane/" $instance] == 0} {
      set level [get_property [get_cells $lane] ref_name]
      set instance [string range $instance [string length "$lane/"] end]
    }
  }

  set cell [get_property [$pin instance] ref_name]
  set port [get_property $pin lib_pin_name]
  set net [$pin net]
  set net_name -
  set loads 0
  if {$net eq "NULL" || $net eq ""} {
    set class no_net
  } else {
    set net_name [get_full_name $net]
    with_output_to_variable text {report_net $net}
    regexp {Number of loads: (\d+)} $text -> loads
    if {$loads > 0} {
      set class load
    } elseif {[regexp {Hierarchical pins} $text]} {
      set class port
    } else {
      set class no_load
    }
  }
  if {$section eq "partial"} {
    set class partial
  }
  dict incr classes $class
  puts $listing [join [list $name $cell $port $level $instance $net_name $loads $class] "\t"]
}
close $listing
dict for {class count} $classes {
  puts "unannotated $class $count"
}

# Constraints as the sign-off modes read them, behind a built tree, with the top's port budgets
# counted from the top's own registers (flat_port_reference.tcl)
set ::clock_tree_built 1
set ::flat_lanes $lanes
set reader [open $::env(FLAT_SDC)]
set constraints [read $reader]
close $reader
set helper "source /opt/signoff/sdc.tcl"
if {[llength [lsearch -all -exact [split $constraints "\n"] $helper]] != 1} {
  error "$::env(FLAT_SDC) does not source the arrival helper on one line of its own"
}
set writer [open $out/flat.sdc w]
puts $writer [string map [list $helper "$helper\nsource [file normalize scripts/flat_port_reference.tcl]"] $constraints]
close $writer
read_sdc $out/flat.sdc
set_propagated_clock [all_clocks]

# Clock, early and late arrival of the rising edge at a clock pin
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      return [list $clock $early $late]
    }
  }
  return {}
}

# Port references of the clocks with budgets: the register nearest the mean arrival over the
# top's own registers, which the budgets use, and over every register of the flat top
proc nearest_to_mean {pins} {
  set mean [::clock_arrival::mean $pins]
  set best {}
  dict for {pin time} $pins {
    set gap [expr {abs($time - $mean)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $pin $time]
    }
  }
  return [list $mean {*}[lrange $best 1 2]]
}

set references [open $out/port_references.tsv w]
puts $references "clock\treference\tregisters\tmean_ps\tpin\tearly_ps\tlate_ps"
set shift [dict create]
foreach clock {clk_core pclk} {
  set arrivals {}
  foreach {reference sinks} [list own [::clock_arrival::sinks $clock] all [::clock_arrival::sinks_of_all $clock]] {
    if {[dict size $sinks] != 1} {
      error "port reference of $clock: expected one corner, found [dict keys $sinks]"
    }
    set pins [lindex $sinks 1]
    lassign [nearest_to_mean $pins] mean pin
    lassign [rise_arrival $pin] - early late
    dict set arrivals $reference [list $early $late]
    puts $references [join [list $clock $reference [dict size $pins] [format %.1f $mean] [get_full_name $pin] $early $late] "\t"]
  }
  foreach {side index} {min 0 max 1} {
    dict set shift $clock $side [expr {[lindex [dict get $arrivals all] $index] - [lindex [dict get $arrivals own] $index]}]
  }
}
close $references

# Worst paths from and to the ports with those budgets, with the slack under each reference. A
# later reference delays an input's arrival and an output's required time alike.
set port_paths [open $out/port_paths.tsv w]
puts $port_paths "check\tdirection\tstartpoint\tendpoint\tclock\tslack_own_ps\tslack_all_ps"
foreach {check side} {setup max hold min} {
  foreach {direction ends} [list input [list -from [all_inputs]] output [list -to [all_outputs]]] {
    foreach path [find_timing_paths {*}$ends -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      set clock_of [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
      set clock [get_property $path $clock_of]
      if {$clock eq ""} continue
      set clock [get_name $clock]
      if {![dict exists $shift $clock]} continue
      set slack [get_property $path slack]
      set moved [dict get $shift $clock $side]
      set sign [expr {($direction eq "input") == ($side eq "max") ? -1 : 1}]
      puts $port_paths [join [list $check $direction [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $clock [format %.1f $slack] \
        [format %.1f [expr {$slack + $sign * $moved}]]] "\t"]
    }
  }
}
close $port_paths

# Slack
set results [open $out/results.txt w]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  puts $results "unannotated_drivers $count"
}
dict for {class count} $classes {
  puts $results "unannotated_$class $count"
}
foreach {figure side} {setup max hold min} {
  with_output_to_variable text {report_worst_slack -$side -digits 2}
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "no worst $figure slack in: $text"
  }
  puts $results "${figure}_wns_ps $slack"
  with_output_to_variable text {report_tns -$side -digits 2}
  if {[regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} {
    puts $results "${figure}_tns_ps $tns"
  }
}
close $results

set paths [open $out/paths.rpt w]
foreach side {max min} {
  with_output_to_variable text {report_checks -path_delay $side -group_path_count 5 -format end -digits 1}
  puts $paths $text
  with_output_to_variable text {report_checks -path_delay $side -group_path_count 1 -digits 1 -fields {slew cap fanout}}
  puts $paths $text
}
close $paths

# Clocks and crossings are read in the functional mode alone
if {$mode ne "func"} {
  exit
}


# Clock arrival at every register and SRAM clock pin
set clock_pins [all_registers -clock_pins -edge_triggered]
foreach sram [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  lappend clock_pins [get_pins [get_full_name $sram]/clk]
}
set clock_pins [lsort -unique $clock_pins]
set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "pin\tcell\tclock\tearly_ps\tlate_ps"
foreach pin $clock_pins {
  set arrival [rise_arrival $pin]
  if {[llength $arrival]} {
    lassign $arrival clock early late
    puts $arrivals "[get_full_name $pin]\t[get_property [$pin instance] ref_name]\t$clock\t$early\t$late"
  }
}
close $arrivals

# Crossings into synchronizer first stages: the worst path to each stage, with its launch and
# capture clock arrivals. The crossing bound ignores clock latency, so the path's own arrival is
# the datapath delay from the launching clock pin.
set crossings [open $out/sync_crossings.tsv w]
puts $crossings "endpoint\tstartpoint\tstart_clock\tend_clock\tdatapath_ps\tlaunch_late_ps\tlaunch_early_ps\tcapture_late_ps\tcapture_early_ps\tslack_ps"
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {![regexp {stage\[0\]} $name]} continue
  set data [get_pins -quiet $name/D]
  if {![llength $data]} continue
  foreach path [find_timing_paths -to $data -path_delay max] {
    set start [get_property $path startpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock eq "" || $end_clock eq ""} continue
    set start_clock [get_name $start_clock]
    set end_clock [get_name $end_clock]
    if {$start_clock eq $end_clock} continue
    set start_cell [get_full_name [$start instance]]
    set offset 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name [$pin instance]] eq $start_cell && [get_property $pin direction] eq "input"} {
        set offset [get_property $point arrival]
      }
    }
    set datapath [expr {[get_property $path arrival] - $offset}]
    lassign [rise_arrival [get_pins $start_cell/CLK]] - launch_early launch_late
    lassign [rise_arrival [get_pins $name/CLK]] - capture_early capture_late
    puts $crossings [join [list $name/D [get_full_name $start] $start_clock $end_clock \
      [format %.3f $datapath] $launch_late $launch_early $capture_late $capture_early \
      [format %.3f [get_property $path slack]]] "\t"]
  }
}
close $crossings
