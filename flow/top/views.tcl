# Timing views: cells, SRAMs and the lane where its view exists, at the slow corner, and at
# the fast one too where a stage repairs hold there
if {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  # The SRAMs have one view only, which the SDC derates
  foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
