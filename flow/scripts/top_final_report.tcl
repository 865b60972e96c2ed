# nmp_top final report preparation

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the drop analysis of a
# grid that is fed on M9. The values are the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Remove buffer chains that repair left with no input and no load
# Sign-off's structure check fails them as undriven pins. A chain is
# removed only when it ends in buffers that drive nothing.
proc net_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc dead_chain {inst} {
  set chain [list $inst]
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $chain
  }
  if {[llength [$net getBTerms]] > 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      return {}
    }
    set below [dead_chain $load]
    if {![llength $below]} {
      return {}
    }
    lappend chain {*}$below
  }
  return $chain
}

set dead {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL" || [net_driven [$input getNet]]} continue
  foreach member [dead_chain $inst] {
    dict set dead [$member getName] $member
  }
}
dict for {name inst} $dead {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}
puts "Final report: [dict size $dead] buffers of dead chains removed"
