# SRAM clock pins off the tree

# Detach every clock pin of a macro before the tree is built
# The tree builder would give the macros a tree of their own, clocked
# well before the registers, which costs hold buffers at every SRAM
# input. The pins join the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend ::sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clocks: [llength $::sram_clock_pins] pins detached"

# Pad the wide AND-OR cells for the legalization after the tree
source flow/scripts/rank_padding.tcl
