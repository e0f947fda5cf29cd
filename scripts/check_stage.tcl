# Stop checks of a layout stage

set faults {}

# Views, database and constraints
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(STAGE_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(STAGE_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The timer only warns on a name that matches nothing and on an exception left empty, so its
# warnings from reading the constraints are caught and counted here.
with_output_to_variable sdc_messages {read_sdc $::env(STAGE_SDC)}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|is empty} $line]} {
    lappend faults "constraint: [string trim $line]"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Untimed endpoints
# Clock source ports are endpoints of no path. The timer also lists pins whose only bound is
# a set_max_delay, which are timed all the same, so a listed pin with a max path passes.
# Without a timing view of a hard block, its own pins and every endpoint that only its outputs
# reach can't be judged, and are left out.
proc viewless {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  return [expr {[$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0}]
}

proc viewless_only {endpoints} {
  foreach endpoint $endpoints {
    if {[viewless $endpoint]} continue
    set starts [get_fanin -to $endpoint -startpoints_only -flat]
    if {![llength $starts]} {
      return 0
    }
    foreach start $starts {
      if {![viewless $start]} {
        return 0
      }
    }
  }
  return 1
}

set untimed_ok 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    puts "no timing view of [$master getName]: paths through its pins are left out"
    set untimed_ok 0
    break
  }
}
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
with_output_to_variable untimed {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set untimed_count 0
foreach line [split $untimed "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp -nocase {^\[?(warning|info)} $name] || $name in $sources} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} continue
  set ports [get_ports -quiet $name]
  if {[llength $ports] && [llength [find_timing_paths -to $ports -path_delay max]]} continue
  if {!$untimed_ok && [viewless_only [concat $pins $ports]]} continue
  incr untimed_count
  if {$untimed_count <= 10} {
    lappend faults "untimed: $name"
  }
}
if {$untimed_count > 10} {
  lappend faults "untimed: [expr {$untimed_count - 10}] more"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "macro $name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is off the manufacturing grid"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on a net of its kind, and each net in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 5} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
      }
    }
  }
}
if {$loose > 5} {
  lappend faults "supply: [expr {$loose - 5}] more pins on no supply net"
}
# Before detailed placement the cells stand off their rows, so only the grid itself and the
# macros' pins are traced.
set grid_options {}
if {[info exists ::env(STAGE_UNLEGALIZED)] && $::env(STAGE_UNLEGALIZED)} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend faults "supply: $net is not in one piece ($message)"
  }
}

puts "stage checks of [file tail $::env(STAGE_DB)]: [llength $macros] macros, $untimed_count untimed endpoints"
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  error "[llength $faults] stop checks failed"
}
