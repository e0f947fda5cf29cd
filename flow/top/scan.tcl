# Scan flops and chains of the top's own registers
# Chain 0 holds the clk_core registers and chain 1 the pclk ones. Synchronizer flops keep
# their asynchronous clear, have no scan twin and stay out of the chains.

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port that clocks a register, followed back through buffers, inverters and gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "the clock of [$inst getName] reaches no port"
}

proc driven_signals {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan flop takes the register's name and nets; odb swaps only masters with the same pins
proc scan_swap {} {
  set block [ord::get_db_block]
  set swapped 0
  set scan_enable [port_net scan_en]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
      set register [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block [scan_master SDFHx${drive}_ASAP7_75t_$flavour] $register]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$flop findITerm $pin] connect $net
        }
      }
      [$flop findITerm SE] connect $scan_enable
      incr swapped
    }
  }
  puts "scan: $swapped flops swapped"
}

# Chains follow the placement in a serpentine over bands 20 um high
proc scan_stitch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {20 * $dbu}]
  set chains [dict create clk_core {} pclk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port $inst]
    if {![dict exists $chains $port]} {
      error "scan flop [$inst getName] is clocked from $port"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend chains $port [list $row $key $inst]
  }

  set index 0
  foreach port {clk_core pclk} {
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $chains $port]]]
    set previous [port_net "scan_in\[$index\]"]
    foreach entry $flops {
      set inst [lindex $entry 2]
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
        $output connect $previous
      }
    }

    # The RTL ties scan_out low: the tie cell gives way to the end of the chain
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set cell [$iterm getInst]
        if {[string match TIE* [[$cell getMaster] getName]]} {
          $iterm disconnect
          if {![driven_signals $cell]} {
            odb::dbInst_destroy $cell
          }
        }
      }
      $out disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $out connect $previous
    puts "scan: chain $index on $port has [llength $flops] flops"
    incr index
  }
}
