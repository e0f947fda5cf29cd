# Layout picture of a top DEF, standard cells coloured by the unit that they belong to
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Highlight groups: spares, program banks, fill, registers and APB, fail logs, the rest
set groups {spare_* 5 u_bank* 0 u_fill* 1 u_regs* 2 u_apb* 2 u_fail_log* 3}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set group 4
  foreach {pattern number} $groups {
    if {[string match $pattern [$inst getName]]} {
      set group $number
      break
    }
  }
  gui::highlight_inst [$inst getName] $group
}

gui::fit
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
