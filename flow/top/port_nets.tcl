# Port nets stay as buffer_ports left them. Repair may add delay or buffers only behind an
# input's port buffer or ahead of an output's, so that the port buffer drives every output
# and takes every input itself.
proc hold_port_nets {} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    $net setDoNotTouch 1
    incr held
  }
  puts "port nets held against repair: $held"
}

proc release_port_nets {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

# Every output port must still be driven by its port buffer
proc check_port_drivers {} {
  set wrong {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match output* [[$iterm getInst] getName]]} {
        lappend wrong "[$bterm getName] ([[$iterm getInst] getName])"
      }
    }
  }
  if {[llength $wrong]} {
    error "outputs not driven by their port buffer: [join [lrange $wrong 0 9] {, }]"
  }
  puts "every output port is driven by its port buffer"
}
