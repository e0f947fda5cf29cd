# Synthesis of one level (gatesyn)
# Words: top module, output folder, constraints file, then the sources in order.
lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

set_thread_count $::env(NUM_CORES)

# Slow corner libraries and cell views, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Flip-flops must have a scan twin, so DFFHQx4 and the falling-edge and latch cells are barred.
# Scan flops and clock gates come in later or by instance only.
set_dont_use $::env(DONT_USE_CELLS)

# Constants and resets
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_reset_inputs $::env(RESET_INPUTS)

# Registers keep their source names, so the equivalence proof and the layout's queries find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hardened blocks stay instances at their ports
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}
read_rtl -top $top -ignore_assertions {*}$sources
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports and results
report_results
report_cell_usage
report_checks -path_count 20 -format end
report_checks -path_count 5

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
