# Metal-only ECO on a routed level: spares rewired as a change file asks, only their nets routed again

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(ECO_OUT)
set name $::env(ECO_NAME)
set_thread_count $::env(NUM_CORES)

source $::env(ECO_VIEWS)
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
spare_check $::env(ECO_SPARES)

# Every instance as the ECO found it
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Change file
proc change_error {number message} {
  error "$::env(ECO_CHANGE):$number: $message"
}

set uses {}
set edits {}
set file [open $::env(ECO_CHANGE)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    use {
      set clock ""
      set rest [lrange $words 3 end]
      if {[lindex $rest 0] eq "clock" && [llength $rest] >= 2} {
        set clock [lindex $rest 1]
        set rest [lrange $rest 2 end]
      }
      if {[llength $words] < 3 || ([llength $rest] && [lindex $rest 0] ne "near")} {
        change_error $number "expected: use LABEL CELL \[clock PORT\] \[near INSTANCE ...\]"
      }
      lappend uses [list $number [lindex $words 1] [lindex $words 2] $clock [lrange $rest 1 end]]
    }
    cut {
      if {[llength $words] != 2} {
        change_error $number "expected: cut INSTANCE/PIN"
      }
      lappend edits [list $number cut [lindex $words 1]]
    }
    join {
      if {[llength $words] == 4 && [lindex $words 2] in {new on}} {
        lappend edits [list $number [lindex $words 2] [lindex $words 1] [lindex $words 3]]
      } elseif {[llength $words] == 3} {
        lappend edits [list $number join [lindex $words 1] [lindex $words 2]]
      } else {
        change_error $number "expected: join INSTANCE/PIN NET, join INSTANCE/PIN on INSTANCE/PIN or join INSTANCE/PIN new NET"
      }
    }
    default {
      change_error $number "unknown statement [lindex $words 0]"
    }
  }
}
close $file
if {![llength $edits]} {
  error "$::env(ECO_CHANGE): no edit"
}

# Names as the netlist writes them lose the escapes of the database's names
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# INSTANCE/PIN, where INSTANCE may be the label of a spare chosen above
proc find_iterm {number text} {
  set slash [string last / $text]
  if {$slash < 1} {
    change_error $number "no pin in $text"
  }
  set inst_name [string range $text 0 [expr {$slash - 1}]]
  set pin [string range $text [expr {$slash + 1}] end]
  if {[dict exists $::chosen $inst_name]} {
    set inst [dict get $::chosen $inst_name]
  } else {
    set inst [find_inst $inst_name]
  }
  if {$inst eq "NULL"} {
    change_error $number "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    change_error $number "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Nets named by a pin on them
# The pin is read on the starting database, ahead of every cut, so a join may name the net
# that a pin cut further down leaves.
set resolved {}
foreach edit $edits {
  lassign $edit number kind pin other
  if {$kind eq "on"} {
    set slash [string last / $other]
    if {$slash < 1} {
      change_error $number "no pin in $other"
    }
    set inst_name [string range $other 0 [expr {$slash - 1}]]
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
      change_error $number "no instance $inst_name"
    }
    set iterm [$inst findITerm [string range $other [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      change_error $number "[$inst getName] has no pin [string range $other [expr {$slash + 1}] end]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      change_error $number "$other is on no net"
    }
    puts "line $number: $other is on [$net getName]"
    set edit [list $number join $pin [$net getName]]
  }
  lappend resolved $edit
}
set edits $resolved

# A spare is free while every input but its clock is on its island's tie nets and its outputs
# are open
proc spare_island_of {inst} {
  if {![regexp {^spare_(.+)_[A-Za-z0-9]+_\d+$} [$inst getName] - island]} {
    return ""
  }
  return $island
}

proc spare_ties {inst} {
  set island [spare_island_of $inst]
  return [list spare_${island}_low spare_${island}_high]
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL" || [$net getName] ni [spare_ties $inst]} {
        return 0
      }
    }
  }
  return 1
}

# The port at the root of a flop's clock, traced up through the tree's buffers and gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# The places that a spare will connect to, one group a net: every pin of an existing net that
# the change leaves on it, and every other pin that the change joins to the net
proc spare_targets {label} {
  set block [ord::get_db_block]
  set cut {}
  foreach edit $::edits {
    lassign $edit number kind pin
    if {$kind eq "cut"} {
      lappend cut [find_iterm $number $pin]
    }
  }
  set nets {}
  foreach edit $::edits {
    lassign $edit number kind pin net
    if {$kind in {join new} && [string first $label/ $pin] == 0 && $net ni $nets} {
      lappend nets $net
    }
  }
  set groups {}
  foreach net $nets {
    set points {}
    set db_net [$block findNet $net]
    if {$db_net ne "NULL"} {
      foreach iterm [$db_net getITerms] {
        if {$iterm ni $cut} {
          lappend points [inst_centre [$iterm getInst]]
        }
      }
    }
    foreach edit $::edits {
      lassign $edit number kind pin other
      if {$kind ni {join new} || $other ne $net || [string first $label/ $pin] == 0} continue
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $::chosen $inst_name]} {
        lappend points [inst_centre [dict get $::chosen $inst_name]]
      } elseif {[set inst [find_inst $inst_name]] ne "NULL"} {
        lappend points [inst_centre $inst]
      }
    }
    if {[llength $points]} {
      lappend groups $points
    }
  }
  return $groups
}

# Spares chosen by query
# The nearest free spare of each type: the sum over its nets of the distance to the nearest pin
# of each, in the order of the use lines
set chosen [dict create]
set spare_count 0
foreach use $uses {
  lassign $use number label cell clock near
  if {[dict exists $chosen $label]} {
    change_error $number "label $label used twice"
  }
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_threshold]
  if {$master eq "NULL" || ($clock ne "" && ![$master isSequential])} {
    change_error $number "$cell is no spare cell[expr {$clock eq "" ? "" : " with a clock"}]"
  }
  if {[llength $near]} {
    set groups {}
    foreach inst_name $near {
      set inst [find_inst $inst_name]
      if {$inst eq "NULL"} {
        change_error $number "no instance $inst_name"
      }
      lappend groups [list [inst_centre $inst]]
    }
  } else {
    set groups [spare_targets $label]
  }
  if {![llength $groups]} {
    change_error $number "$label joins nothing placed yet: name a place with near"
  }
  set best ""
  set taken [dict values $chosen]
  foreach inst [$block getInsts] {
    if {![string match spare_*_${cell}_* [$inst getName]] || $inst in $taken} continue
    if {[[$inst getMaster] getName] ne "${cell}_ASAP7_75t_$spare_threshold" || ![spare_free $inst]} continue
    if {$clock ne "" && [clock_root $inst] ne $clock} continue
    lassign [inst_centre $inst] x y
    set total 0
    set farthest 0
    foreach points $groups {
      set nearest ""
      foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      incr total $nearest
      set farthest [expr {max($farthest, $nearest)}]
    }
    if {$best eq "" || $total < [lindex $best 1]} {
      set best [list $inst $total $farthest]
    }
  }
  if {$best eq ""} {
    change_error $number "no free spare $cell[expr {$clock eq "" ? "" : " on $clock"}]"
  }
  lassign $best inst total farthest
  dict set chosen $label $inst
  incr spare_count
  puts [format "spare %s: %s, %.1f um to its %d nets in all, %.1f um to the farthest" \
    $label [$inst getName] [expr {$total / double($dbu)}] [llength $groups] [expr {$farthest / double($dbu)}]]
}

# Timing of the changed paths' endpoints, and of the paths through the spares' outputs
proc changed_timing {stage spef endpoints nets} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  if {$::env(ECO_PROPAGATE)} {
    set_propagated_clock [all_clocks]
  }
  set worst {}
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      set design [worst_slack -corner $corner -$delay]
      puts [format "%s %s %s of the whole design: %.1f ps" $stage $corner $check $design]
      if {$stage eq "after" && $design < 0} {
        lappend ::missed "$corner $check of the whole design"
      }
      foreach pin $endpoints {
        set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner] 0]
        set slack [expr {$path eq "" ? "unconstrained" : [format "%.1f ps" [get_property $path slack]]}]
        puts "$stage $corner $check to $pin: $slack"
      }
      foreach net $nets {
        set path [lindex [find_timing_paths -through [get_nets $net] -path_delay $delay -corner $corner] 0]
        if {$path eq ""} {
          puts "$stage $corner $check through $net: unconstrained"
          continue
        }
        set slack [get_property $path slack]
        puts [format "%s %s %s through %s: %.1f ps" $stage $corner $check $net $slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        report_checks -through [get_nets $net] -path_delay $delay -corner $corner -fields {slew cap} -digits 1
      }
    }
  }
  return $worst
}

# Endpoints: the pins outside the spares that the change joins
set endpoints {}
foreach edit $edits {
  lassign $edit number kind pin net
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {$kind ni {join new} || [dict exists $chosen $inst_name]} continue
  set iterm [find_iterm $number $pin]
  if {[$iterm isInputSignal]} {
    lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
changed_timing before $::env(ECO_START_SPEF) $endpoints {}

# Edits
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -start_incremental

set changed {}
set new_nets {}
# Spares and their tie nets are dont-touch, which bars any change of their pins
foreach inst [dict values $chosen] {
  $inst setDoNotTouch 0
  foreach tie [spare_ties $inst] {
    if {[set net [$block findNet $tie]] ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}
foreach edit $edits {
  lassign $edit number kind pin net_name
  set iterm [find_iterm $number $pin]
  set inst [$iterm getInst]
  set spare [expr {$inst in [dict values $chosen]}]
  set net [$iterm getNet]
  if {$kind eq "cut"} {
    if {$net eq "NULL"} {
      change_error $number "$pin is on no net"
    }
    if {$spare} {
      change_error $number "$pin: a spare's pin is joined, never cut"
    }
    lappend changed [$net getName]
    $iterm disconnect
    continue
  }

  if {$net ne "NULL"} {
    if {!$spare || [$net getName] ni [spare_ties $inst]} {
      change_error $number "$pin is still on [$net getName]: cut it first"
    }
    lappend changed [$net getName]
    $iterm disconnect
  }
  set target [$block findNet $net_name]
  if {$kind eq "new"} {
    if {$target ne "NULL"} {
      if {$net_name ni $new_nets} {
        change_error $number "net $net_name exists"
      }
    } else {
      set target [odb::dbNet_create $block $net_name]
      lappend new_nets $net_name
    }
  } elseif {$target eq "NULL"} {
    change_error $number "no net $net_name"
  } elseif {[$target isDoNotTouch] || [$target getSigType] ne "SIGNAL"} {
    change_error $number "$net_name is dont-touch or not a signal net"
  }
  $iterm connect $target
  lappend changed $net_name
}

foreach inst [dict values $chosen] {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
  foreach tie [spare_ties $inst] {
    if {[set net [$block findNet $tie]] ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# A spare's output left open would leave its input nets for nothing
foreach label [dict keys $chosen] {
  set inst [dict get $chosen $label]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      error "spare $label ([$inst getName]): output [[$iterm getMTerm] getName] joins nothing"
    }
  }
}

# Routing of the changed nets alone
set changed [lsort -unique $changed]
foreach net_name $changed {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $spare_count spares, [llength $new_nets] new nets, [llength $changed] nets rerouted: [join $changed { }]"
global_route -end_incremental
set drc_report $out/reports/eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER)
check_wiring
if {![file exists $drc_report]} {
  error "the router wrote no violation report"
}
set report [open $drc_report]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} {
  error "$drc_report holds no violation that can be read"
}
puts "router violations: $violations"
if {$violations} {
  error "the router left $violations violations ($drc_report)"
}

# No cell added, removed, resized or moved
set altered {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_insts $inst_name]} {
    lappend altered "$inst_name added"
  } elseif {[dict get $start_insts $inst_name] ne $now} {
    lappend altered "$inst_name now $now, was [dict get $start_insts $inst_name]"
  }
}
if {[llength [$block getInsts]] != [dict size $start_insts]} {
  lappend altered "[dict size $start_insts] instances at the start, [llength [$block getInsts]] now"
}
if {[llength $altered]} {
  error "instances changed by the ECO: [join [lrange $altered 0 9] {; }]"
}
puts "instances: all [dict size $start_insts] kept their master, place and orientation"
spare_check $::env(ECO_SPARES)

# The database and DEF go out ahead of extraction, which drops the router's patches
write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$name.spef

# Changed paths on the extracted wires, at both corners
# No repair runs here: it would add cells. A hold miss takes a spare buffer in the change file.
set outputs {}
foreach inst [dict values $chosen] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [[$iterm getNet] getName]
    }
  }
}
set missed {}
set worst [changed_timing after $out/$name.spef $endpoints $outputs]
if {$worst eq ""} {
  error "no path through the spares' outputs is timed"
}
puts [format "worst slack of the changed paths: %.1f ps" $worst]
if {$worst < 0} {
  lappend missed "a changed path"
}
if {[llength $missed]} {
  error "missed after the ECO: [join $missed {, }]"
}
