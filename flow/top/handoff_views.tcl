# Hand-off views of a routed level: parasitics, timing model and abstract of one corner, or the
# constraints of one mode

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
file mkdir $out

# Libraries of one corner only, so that each view keeps its own corner's delays
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints of a mode, without set_driving_cell where a timing model is written from them
proc constraints {sdc mode keep_drivers} {
  set ::env(SIGNOFF_MODE) $mode
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  if {!$keep_drivers} {
    set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
  }
  set copy $::out/[file rootname [file tail $sdc]]_$mode.read.sdc
  set file [open $copy w]
  puts $file [join $lines \n]
  close $file
  set ::clock_tree_built 1
  read_sdc $copy
  set_propagated_clock [all_clocks]
  file delete $copy
}

# Temporary names first, so that no reader sees a view half written
proc publish {name} {
  file rename -force $::out/$name.new $::out/$name
}

if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)

  # Parasitics
  # The rules file holds a single model (index 0), so every corner gets the same wires.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/${level}_$corner.spef.new
  publish ${level}_$corner.spef
  read_spef $out/${level}_$corner.spef

  # Timing model and abstract
  if {[info exists ::env(HANDOFF_MODEL)]} {
    constraints $::env(HANDOFF_SDC) func 0
    report_clock_latency -include_internal_latency
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib.new

    # The SRAMs have a typical model only, which the slow and fast sessions also read
    if {[info exists ::env(HANDOFF_ESTIMATE)]} {
      set file [open $out/${level}_$corner.lib.new]
      set text [read $file]
      close $file
      set file [open $out/${level}_$corner.lib.new w]
      puts $file "/* Estimate: $::env(HANDOFF_ESTIMATE) */"
      puts -nonewline $file $text
      close $file
    }
    publish ${level}_$corner.lib

    if {$corner eq "slow"} {
      write_abstract_lef -bloat_occupied_layers $out/$level.lef.new
      publish $level.lef
    }
  }
} else {
  # Constraints of one mode, as the timer holds them after reading the project's file
  set mode $::env(HANDOFF_MODE)
  read_spef $::env(HANDOFF_SPEF)
  constraints $::env(HANDOFF_SDC) $mode 1
  report_worst_slack -max
  report_worst_slack -min
  write_sdc -digits 4 $out/${level}_$mode.sdc.new
  publish ${level}_$mode.sdc
}
