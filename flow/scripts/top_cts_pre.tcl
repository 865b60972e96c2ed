# nmp_top clock tree preparation

# Detach the SRAMs' clock pins before the tree is built
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. Each pin keeps its net's name, and joins the
# register tree below that net once the tree stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeregfile_128x64}} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [sta::is_clock $pin]} {
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins detached"
