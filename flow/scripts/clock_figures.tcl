# Outline, utilization and clock arrival of a final layout

# Stop on a figure that can't be read
proc fail {message} {
  puts "clock_figures: $message"
  exit 1
}

# Load the final layout at one corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb $::env(RESULTS_DIR)/6_final.odb
read_db $odb
set corner $::env(CORNERS)
set mode $::env(FIGURE_MODE)
set out $::env(FIGURE_DIR)
file mkdir $out
puts "clock_figures: $::env(DESIGN_NAME), $mode mode, corner $corner"

# Read the parasitics that sign-off extracted from this layout
if {![file exists $::env(FIGURE_SPEF)]} {
  fail "no parasitics $::env(FIGURE_SPEF)"
}
read_spef $::env(FIGURE_SPEF)

# Apply the mode's sign-off constraints on the built tree
# The port budgets of these constraints count from the tree's mean
# arrival, which the sign-off helper measures only with the flag below.
set ::clock_tree_built 1
read_sdc $::env(FIGURE_SDC)
set_propagated_clock [all_clocks]

# Look for a clock-path slew limit in the level's constraints
# This script measures no clock slew, so a limit that is set stops it
# rather than go unchecked.
set sdc_files [lsort [glob -nocomplain [file dirname $::env(FIGURE_SDC)]/*.sdc]]
foreach sdc $sdc_files {
  set stream [open $sdc]
  set limit [regexp -line {^\s*set_max_transition\s.*-clock_path} [read $stream]]
  close $stream
  if {$limit} {
    fail "$sdc limits the clock-path slew, which this script does not measure"
  }
}

# Sum the instance areas by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {cells macros taps fill decap}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match FILLER* $name]} {
    set kind fill
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } else {
    set kind cells
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {$count(cells) == 0} {
  fail "no standard cells in the layout"
}

# Measure the die and core outlines
foreach {outline rect} [list die [$block getDieArea] core [$block getCoreArea]] {
  set width($outline) [expr {double([$rect dx]) / $dbu}]
  set height($outline) [expr {double([$rect dy]) / $dbu}]
  if {$width($outline) <= 0 || $height($outline) <= 0} {
    fail "no $outline outline"
  }
}
set utilization [expr {100.0 * ($area(cells) + $area(macros)) / ($width(core) * $height(core))}]

# Write the layout figures
set text [open $out/layout.txt w]
puts $text [format "Layout of %s (written %s)" $odb [clock format [file mtime $odb] -format "%Y-%m-%d %H:%M UTC" -gmt 1]]
foreach outline {die core} {
  puts $text [format "  %-14s %8.2f x %8.2f um, %10.1f um2" $outline $width($outline) $height($outline) \
    [expr {$width($outline) * $height($outline)}]]
}
foreach kind $kinds {
  puts $text [format "  %-14s %8d instances, %10.1f um2" $kind $count($kind) $area($kind)]
}
puts $text [format "  utilization    %.1f%% ((cells + macros) / core)" $utilization]
puts $text "  clock-path slew: no set_max_transition -clock_path in [join $sdc_files {, }], not measured"
close $text
set json [open $out/layout.json w]
puts $json "{\"layout\": {"
foreach outline {die core} {
  puts $json [format "  \"%s\": {\"width_um\": %.3f, \"height_um\": %.3f, \"area_um2\": %.2f}," $outline \
    $width($outline) $height($outline) [expr {$width($outline) * $height($outline)}]]
}
foreach kind $kinds {
  puts $json [format "  \"%s\": {\"count\": %d, \"area_um2\": %.2f}," $kind $count($kind) $area($kind)]
}
puts $json [format "  \"utilization_pct\": %.2f" $utilization]
puts $json "}, \"clock_path_slew\": {\"limit_set\": false, \"measured\": false}}"
close $json

# Take the early and late arrival of a clock's rising edge at a pin
# An inverted clock reaches the pin as a fall.
proc clock_arrival {clock pin} {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> source rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$source ne $name} continue
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [list [expr {$early - $edge}] [expr {$late - $edge}]]
      }
    }
  }
  fail "no arrival of $name at [get_full_name $pin]"
}

# Reduce arrivals to count, minimum, mean, maximum, earliest and latest
# A pin's arrival is the mean of its early and late one, as the port
# budgets of the constraints take it.
proc spread {arrivals} {
  set times [lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
  set latest [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
  list [llength $times] [lindex $sorted 0] $mean [lindex $sorted end] $earliest $latest
}

# Find the macros and their clock pins
set macro_pins {}
foreach cell [get_cells *] {
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}
if {$count(macros) > 0 && ![llength $macro_pins]} {
  fail "no clock reaches the $count(macros) macros"
}

# Measure each clock
set text [open $out/clock_${mode}_$corner.txt w]
puts $text "Clock arrival, $mode mode, corner $corner (ps; min, mean and max of the mean of early and late)"
puts $text [format "  %-8s %-20s %6s %7s %7s %7s %7s %7s %7s" clock sinks count min mean max max-min early late]
set row "  %-8s %-20s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f"
set fields "\"count\": %d, \"min_ps\": %.2f, \"mean_ps\": %.2f, \"max_ps\": %.2f, \"skew_ps\": %.2f, \"earliest_ps\": %.2f, \"latest_ps\": %.2f"
set json [open $out/clock_${mode}_$corner.json w]
puts $json "{\"clocks\": {\"$mode\": {\"$corner\": {"
set clock_entries {}
foreach clock [all_clocks] {
  set name [get_name $clock]

  # Register clock pins, without macros and clock gates
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    lappend arrivals [clock_arrival $clock $pin]
  }
  if {![llength $arrivals]} {
    fail "no register on clock $name"
  }
  lassign [spread $arrivals] pins low mean high earliest latest
  puts $text [format $row $name registers $pins $low $mean $high [expr {$high - $low}] $earliest $latest]
  set entry [format "  \"%s\": {\n    \"registers\": {$fields}" \
    $name $pins $low $mean $high [expr {$high - $low}] $earliest $latest]

  # Macro clock pins, by macro
  set by_macro {}
  foreach pin $macro_pins {
    if {$name ni [lmap source [get_property $pin clocks] {get_name $source}]} continue
    dict lappend by_macro [get_property [get_cells -of_objects $pin] ref_name] [clock_arrival $clock $pin]
  }
  set macro_entries {}
  foreach macro [lsort [dict keys $by_macro]] {
    lassign [spread [dict get $by_macro $macro]] pins low mean high earliest latest
    puts $text [format $row $name $macro $pins $low $mean $high [expr {$high - $low}] $earliest $latest]
    lappend macro_entries [format "\"%s\": {$fields}" $macro $pins $low $mean $high [expr {$high - $low}] $earliest $latest]
  }
  append entry ",\n    \"macros\": {[join $macro_entries {, }]}"

  # Skew as the timer reports it, with uncertainty and CRPR
  # The second pair adds each macro's internal clock latency from its
  # timing view, which at the top brings in the partitions' trees.
  foreach check {setup hold} {
    foreach {key options} {pin {} internal -include_internal_latency} {
      with_output_to_variable report [list report_clock_skew -$check {*}$options -clocks $clock -digits 3]
      if {![regexp "(-?\[0-9.\]+) +$check skew" $report -> timer_skew($check,$key)]} {
        fail "no $check skew reported for clock $name"
      }
    }
  }
  puts $text [format "  %-8s %-20s setup %.1f, hold %.1f; with the macros' own latency setup %.1f, hold %.1f" \
    $name report_clock_skew $timer_skew(setup,pin) $timer_skew(hold,pin) $timer_skew(setup,internal) $timer_skew(hold,internal)]
  append entry [format ",\n    \"report_clock_skew\": {\"setup_ps\": %.2f, \"hold_ps\": %.2f, \"setup_internal_ps\": %.2f, \"hold_internal_ps\": %.2f}\n  }" \
    $timer_skew(setup,pin) $timer_skew(hold,pin) $timer_skew(setup,internal) $timer_skew(hold,internal)]
  lappend clock_entries $entry
}
if {![llength $clock_entries]} {
  fail "no clock in $::env(FIGURE_SDC)"
}
puts $json [join $clock_entries ",\n"]
puts $json "}}}}"
close $json
close $text
puts [read [open $out/layout.txt]]
puts [read [open $out/clock_${mode}_$corner.txt]]
