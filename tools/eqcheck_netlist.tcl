# Netlists for the equivalence check

# Read the last database of the level
read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]

# Collect the physical cells, which have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Write the whole netlist
write_verilog -remove_cells $physical $::env(EQ_NETLIST)

# Chain the partitions' scan pins in the copy as the RTL does
# The top's scan hook feeds each partition from the top's flops or a
# lockup latch. In functional mode nothing reads those pins, but the
# partitions are compared at their pins, so the copy takes the RTL's
# order (scan_in ports, then each partition's scan_out) back.
set partitions [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(EQ_BOXES)} continue
  list [$inst getName] $inst
}]]
set partitions [lmap entry $partitions { lindex $entry 1 }]
if {[llength $partitions]} {
  foreach iterm [[lindex $partitions 0] getITerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach partition $partitions {
      set input [$partition findITerm "scan_in\[$chain\]"]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      set output [$partition findITerm "scan_out\[$chain\]"]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$partition getName]_eqcheck_scan_$chain"]
        $output connect $net
      }
    }
  }
  puts "eqcheck netlist: [llength $partitions] partitions chained as in the RTL"
}

# Write a copy without the scan outputs
# The RTL ties them low until the layout stitches the chains, so the
# reference leaves them out too.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(EQ_CANDIDATE)
puts "eqcheck netlist: written from [file tail $::env(EQ_DATABASE)] without [llength $physical] physical masters"
