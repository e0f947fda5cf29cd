# Cell views of the slow corner
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Repair keeps to the cells that synthesis may use
set_dont_use $::env(DONT_USE_CELLS)
