# Scan flops: every DFFHQNx<n> becomes the SDFHx<n> of its threshold, with the same pins and
# nets, but for synchronizer stages, which stay out of the chains

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]

# Clock of each register
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [get_full_name $cell] [get_name $clock]
  }
}

# The register or port behind a pin, through buffers and inverters, by the timer's name
proc source_of {iterm} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [string map {\\ ""} [$inst getName]]
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# The one register that an output reaches through buffers and inverters, by the timer's name
proc only_load_of {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return ""
    }
    set load [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
      return [string map {\\ ""} [$load getName]]
    }
    set net [[$load findITerm Y] getNet]
  }
  return ""
}

# Synchronizer stages: a register whose data comes straight from a register of another
# clock, and each register after it on the same clock that is the only load of the one before
set stages [dict create]
dict for {name clock} $clock_of {
  set inst [$block findInst $name]
  set data [$inst findITerm D]
  if {$data eq "NULL"} continue
  set source [source_of $data]
  if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
    dict set stages $name $clock
  }
}
set added 1
while {$added} {
  set added 0
  dict for {name clock} $clock_of {
    if {[dict exists $stages $name]} continue
    set data [[$block findInst $name] findITerm D]
    if {$data eq "NULL"} continue
    set source [source_of $data]
    if {[dict exists $stages $source] && [dict get $stages $source] eq $clock
        && [only_load_of [$block findInst $source]] eq $name} {
      dict set stages $name $clock
      set added 1
    }
  }
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive threshold]} continue
  if {[dict exists $stages [string map {\\ ""} [$inst getName]]]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]

  set inst_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $inst_name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
global_connect
puts "Scan flops: $swapped swapped, [dict size $stages] synchronizer stages kept plain"
foreach name [lsort [dict keys $stages]] {
  puts "  synchronizer stage $name ([dict get $stages $name])"
}
