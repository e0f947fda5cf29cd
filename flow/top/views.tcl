# Slow-corner timing views: cells, SRAMs and the lane where its view exists
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
