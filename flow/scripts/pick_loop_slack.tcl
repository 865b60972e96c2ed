# Setup slack of the scheduler's pick loop

# Load a saved stage at the slow corner under the sign-off constraints
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PICK_STAGE)
set routed [expr {[string index $stage 0] >= 4}]
set ::clock_tree_built $routed
load_design $stage.odb $stage.sdc
read_sdc $::env(PICK_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(PICK_SPEF)] && $::env(PICK_SPEF) ne ""} {
  read_spef $::env(PICK_SPEF)
} else {
  estimate_parasitics -placement
}

# Take a faster clock for the bad input
# The check must fail when the loop has less slack than the bar.
if {[info exists ::env(PICK_TIGHTEN)] && $::env(PICK_TIGHTEN) > 0} {
  set period [expr {[get_property [get_clocks clk] period] - $::env(PICK_TIGHTEN)}]
  create_clock -name clk -period $period [get_ports clk]
  if {$routed} {
    set_propagated_clock [all_clocks]
  }
  puts "pick loop: clock cut to $period ps for the bad input"
}

# Time the loop from the registered ready bits through the pick
# The pick reads the ready_read, ready_act and ready_pre registers of
# sched_ready and its grant updates the window, the bank table and the
# timers, so every path from those registers runs through it.
set ready_registers [get_cells -quiet -filter "is_sequential == true" u_sched.u_ready.ready_*]
if {[llength $ready_registers] != 48} {
  error "pick loop: [llength $ready_registers] ready registers found, 48 expected"
}
set paths [find_timing_paths -path_delay max -from $ready_registers -group_path_count 1]
if {[llength $paths] == 0} {
  error "pick loop: no path from the ready registers"
}
set path [lindex $paths 0]
set slack [sta::time_sta_ui [$path slack]]
set bar $::env(PICK_BAR)
puts [format "pick loop: worst setup slack %.1f ps, from %s to %s, bar %.1f ps" $slack \
  [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] $bar]
report_checks -path_delay max -from $ready_registers -digits 1
if {$slack < $bar} {
  puts "pick loop: FAIL"
  exit 1
}
puts "pick loop: PASS"
