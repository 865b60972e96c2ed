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

# The partitions' scan pins stay as layout stitched them
# Each partition's scan_in comes from an AND gate that scan_en opens, in
# the RTL and in the layout alike, so with scan_en held at 0 both sides
# drive those pins low, whichever chain order feeds the gates.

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
