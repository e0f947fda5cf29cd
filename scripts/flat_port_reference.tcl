# Port budgets of the flat top against the top's own registers

# The arrival helper of the constraints takes the mean over every register that a clock reaches,
# which in a flat session includes the eight lanes' registers. The interface counts the top's
# budgets from the top's own registers, as the top's sign-off sees them with the lanes as
# abstracts, so the helper's sink list is narrowed to those. flat_lanes holds the lane instances.
if {[info commands ::clock_arrival::sinks] eq ""} {
  error "flat_port_reference: the arrival helper has no ::clock_arrival::sinks to narrow"
}
if {[info commands ::clock_arrival::sinks_of_all] eq ""} {
  rename ::clock_arrival::sinks ::clock_arrival::sinks_of_all
}

proc ::clock_arrival::sinks {clock} {
  set own {}
  dict for {corner pins} [::clock_arrival::sinks_of_all $clock] {
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      set inside 0
      foreach lane $::flat_lanes {
        if {[string first "$lane/" $name] == 0} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict set own $corner $pin $time
      }
    }
  }
  return $own
}
