# SRAM clock pins on the register tree

# Find the leaf buffers of the free-running tree
# A leaf buffer drives register clock pins. Those behind a clock gate
# are left out, since the SRAMs run on the ungated clock.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc behind_gate {inst} {
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return 0 }
    set inst [driver_of $input]
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set buffer [driver_of [[$inst findITerm CLK] getNet]]
  if {$buffer eq "" || [dict exists $leaves [$buffer getName]]} continue
  if {![string match BUF* [[$buffer getMaster] getName]] || [behind_gate $buffer]} continue
  set box [$buffer getBBox]
  dict set leaves [$buffer getName] [list $buffer [$box xCenter] [$box yCenter]]
}
puts "SRAM clocks: [dict size $leaves] free-running leaf buffers"

# Move stray registers to the nearest free-running leaf
# The tree builder clusters sinks within 40 um whatever lies between
# them, so a register east of the west partial-sum column could hang on
# a leaf west of it. Its clock wire then ran around the column, arrived
# up to 140 ps late at the fast corner, and hold repair put 14 buffers
# on its input, which the top then missed setup through. A register
# whose leaf stands across a macro goes to the nearest leaf on its own
# side, and one more than 12 um from its leaf to a leaf 8 um nearer.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc across_macro {x0 y0 x1 y1 boxes} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $low_x && $bx1 <= $high_x && (($y0 >= $by0 && $y0 <= $by1) || ($y1 >= $by0 && $y1 <= $by1))} {
      return 1
    }
    if {$by0 >= $low_y && $by1 <= $high_y && (($x0 >= $bx0 && $x0 <= $bx1) || ($x1 >= $bx0 && $x1 <= $bx1))} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set buffer [driver_of [$clock_pin getNet]]
  if {$buffer eq "" || ![dict exists $leaves [$buffer getName]]} continue
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  lassign [dict get $leaves [$buffer getName]] - leaf_x leaf_y
  set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
  set across [across_macro $x $y $leaf_x $leaf_y $macro_boxes]
  if {!$across && $distance <= 12 * $dbu} continue
  set best ""
  set best_distance 1e30
  dict for {name leaf} $leaves {
    lassign $leaf other other_x other_y
    set other_distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$other_distance < $best_distance && ![across_macro $x $y $other_x $other_y $macro_boxes]} {
      set best $other
      set best_distance $other_distance
    }
  }
  if {$best eq "" || $best eq $buffer || (!$across && $distance - $best_distance < 8 * $dbu)} continue
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { $clock_pin connect [$iterm getNet] }
  }
  incr moved
  puts [format "Leaf clocks: %s from %s (%.1f um%s) to %s (%.1f um)" [$inst getName] [$buffer getName] \
    [expr {$distance / double($dbu)}] [expr {$across ? ", across a macro" : ""}] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
puts "Leaf clocks: $moved registers moved to a nearer leaf"

# Give each SRAM a clock buffer beside its pins, as a sibling of the
# nearest leaf buffer
# The new buffer takes that leaf's input net, so the SRAM is clocked at
# the registers' depth, and no leaf carries the macro's heavy clock
# pins (25 fF each). It is a BUFx12f of the leaf's threshold, since a
# leaf-sized buffer on those pins clocked the SRAM 50 ps after its
# registers at the fast corner and broke hold at its inputs.
set macros [lsort -unique [lmap iterm $::sram_clock_pins { [$iterm getInst] getName }]]
foreach macro_name $macros {
  set macro [$block findInst $macro_name]
  set pins {}
  foreach iterm $::sram_clock_pins {
    if {[[$iterm getInst] getName] eq $macro_name} { lappend pins $iterm }
  }
  lassign [[lindex $pins 0] getAvgXY] found x y

  set best ""
  set best_distance 1e30
  dict for {name leaf} $leaves {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }

  set master [[ord::get_db] findMaster [regsub {^BUFx[0-9]+f?_} [[$best getMaster] getName] BUFx12f_]]
  if {$master eq "NULL"} {
    set master [$best getMaster]
  }
  set clock_buffer [odb::dbInst_create $block $master "${macro_name}_clock_buffer"]
  set clock_net [odb::dbNet_create $block "${macro_name}_clock"]
  $clock_net setSigType CLOCK
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clock_buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  foreach iterm [$clock_buffer getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $clock_net }
  }
  foreach iterm $pins {
    $iterm connect $clock_net
  }

  # Put the buffer just off the pin edge; detailed placement legalizes it
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  $clock_buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
  $clock_buffer setPlacementStatus PLACED
  puts [format "SRAM clocks: %s on a copy of %s, %.1f um away" $macro_name [$best getName] \
    [expr {$best_distance / $dbu}]]
}

# Read the constraints again against the built tree
# Port delays then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(RANK_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
