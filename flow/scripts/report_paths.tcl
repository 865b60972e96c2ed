# Timing of a saved stage

# Load the stage and estimate its wires
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
# Time a stage after the tree by the sign-off constraints when they are
# given, so that layout-only margins don't show in the figures.
# The flow names the constraints relative to its results folder.
set sdc $stage.sdc
if {[info exists ::env(REPORT_SDC)] && [string index $stage 0] >= 4} {
  set ::clock_tree_built 1
  set from [file split [file normalize $::env(RESULTS_DIR)]]
  set to [file split [file normalize $::env(REPORT_SDC)]]
  while {[llength $from] && [lindex $from 0] eq [lindex $to 0]} {
    set from [lrange $from 1 end]
    set to [lrange $to 1 end]
  }
  set sdc [file join {*}[lrepeat [llength $from] ..] {*}$to]
}
load_design $stage.odb $sdc
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# Extract a routed stage
# Extraction refuses a layout with shorts, which then falls back to the
# estimate from global routing.
if {[string index $stage 0] >= 5} {
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing}]} {
    puts "report_paths: extraction refused, timing from the global-route estimate"
    estimate_parasitics -global_routing
  }
} else {
  estimate_parasitics -placement
}
set out $::env(REPORT_DIR)
file mkdir $out

# Summarize setup and hold of this corner
# Each corner is timed in a session of its own, as sign-off does. With
# both corners loaded, the port budgets take one register's clock pin as
# the mean arrival of both, which read input hold at the fast corner
# 2.4 ps worse than sign-off on the same layout.
set corner $::env(CORNERS)
set tag $stage.$corner
set summary [open $out/$tag.summary.txt w]
puts $summary [format "stage %s, corner %s" $stage $corner]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set area_line [format "cells %d (%.1f%% SLVT), utilization %.1f%% of %.0f um2 core" $cells \
  [expr {100.0 * $slvt / $cells}] [expr {100.0 * $used / $core_area}] $core_area]
puts $summary $area_line
close $summary

# Merge the corners timed so far into the stage's summary
set corners {}
set worst [dict create setup {} hold {}]
set total [dict create setup 0.0 hold 0.0]
foreach file [lsort [glob $out/$stage.*.summary.txt]] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  lappend corners [lindex [split [file tail $file] .] 1]
  foreach kind {setup hold} {
    if {![regexp "$kind WNS (\\S+) ps, TNS (\\S+) ps" $text -> wns tns]} {
      error "report_paths: no $kind line in $file"
    }
    if {[dict get $worst $kind] eq "" || $wns < [dict get $worst $kind]} {
      dict set worst $kind $wns
    }
    dict set total $kind [expr {[dict get $total $kind] + $tns}]
  }
}
set summary [open $out/$stage.summary.txt w]
puts $summary [format "stage %s, corner %s" $stage [join $corners " "]]
foreach kind {setup hold} {
  puts $summary [format "%s WNS %.1f ps, TNS %.1f ps" $kind [dict get $worst $kind] [dict get $total $kind]]
}
puts $summary $area_line
close $summary

# List the worst endpoints with the logic levels of their paths
set table [open $out/$tag.endpoints.txt w]
puts $table [format "%8s %6s  %-60s %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
  set levels -1
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output"} { incr levels }
  }
  puts $table [format "%8.1f %6d  %-60s %s" [sta::time_sta_ui [$path_end slack]] $levels \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $table

# Write the worst paths in full
report_checks -path_delay max -group_path_count 12 -fields {slew cap fanout} -digits 1 > $out/$tag.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$tag.hold.txt
puts [read [open $out/$tag.summary.txt]]
puts [read [open $out/$stage.summary.txt]]
