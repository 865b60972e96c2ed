# Floorplan and scan check

# Load the placed partition
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "FAIL: $text"
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
puts "check_floorplan: $stage of [$block getName]"

# Check the flow settings
puts "check_floorplan: settings"
set expected {RANK_UTILIZATION 56 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M5 SCAN_CHAINS 16}
dict for {name value} $expected {
  if {![info exists ::env($name)] || $::env($name) ne $value} {
    miss "setting $name is [expr {[info exists ::env($name)] ? $::env($name) : {unset}}], not $value"
  }
}

# Check the outline: four widths and three 10 um channels fit 600 um
puts "check_floorplan: outline and utilization"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
if {4 * $die_width + 3 * 10.0 > 600.0} {
  miss [format "die width %.2f um leaves no room for four copies in 600 um" $die_width]
}

# Check the utilization of the synthesized netlist in the core
# Only cells that were in the netlist count: taps, port buffers, scan
# and repair are added to the core after it is sized.
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  if {[string match {input[0-9]*} $name] || [string match {output[0-9]*} $name]} continue
  if {[regexp {^(rebuffer|split|gate|clone|place|wire|hold|max_|load_slew|fanout|clkbuf|clkload|delay|PHY_)} $name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set twin [[ord::get_db] findMaster [string map {SDFH DFFHQN SDFL DFFLQN} [$master getName]]]
  if {[string match SDF* [$master getName]] && $twin ne "NULL"} {
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set netlist_area [expr {$netlist_area + $area}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $netlist_area / $core_area}]
puts [format "check_floorplan: netlist %.0f um2 in core %.0f um2, %.1f%%" $netlist_area $core_area $utilization]
if {abs($utilization - 56.0) > 1.5} {
  miss [format "utilization %.1f%% is not 56%%" $utilization]
}

# Check the placed utilization against what routes on M1 to M5
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100.0 * $placed_area / $core_area}]
puts [format "check_floorplan: placed %.1f%%" $placed]
if {$placed > 70.0} {
  miss [format "placed utilization %.1f%% is over 70%%" $placed]
}

# Check pin sides and order
# DFI pins lie on the south edge and all others on the north edge, in
# the committed order from west to east.
puts "check_floorplan: pins"
source flow/nmp_rank/pin_order.tcl
set die_top [$die yMax]
set last_x -1
set last_edge ""
foreach name [concat $dfi_command $dfi_read $north] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    miss "pin $name is missing"
    continue
  }
  lassign [$bterm getFirstPinLocation] placed x y
  set edge [expr {$y == 0 ? "south" : ($y == $die_top ? "north" : "inside")}]
  set wanted [expr {[string match dfi_* $name] ? "south" : "north"}]
  if {$edge ne $wanted} {
    miss "pin $name is on the $edge edge, not $wanted"
  }
  if {$edge eq $last_edge && $x <= $last_x} {
    miss "pin $name is out of order"
  }
  set last_edge $edge
  set last_x $x
}
set listed [llength [concat $dfi_command $dfi_read $north]]
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr ports }
}
if {$ports != $listed} {
  miss "$ports signal ports, but the pin order lists $listed"
}

# Check that every macro faces its logic
# Pins are on the left edge of each master, so R0 faces west and MY
# east. The index queue sits on the north edge, the return buffer on
# the south edge, and the partial sums in columns facing the lanes.
puts "check_floorplan: macros"
set lanes_x [expr {([$core xMin] + [$core xMax]) / 2}]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is not fixed"
  }
  if {$orientation ni {R0 MY}} {
    miss "macro $name is $orientation; its M4 pins must stay on a vertical edge"
    continue
  }
  set pin_x [expr {$orientation eq "R0" ? [$box xMin] : [$box xMax]}]
  set inward [expr {$orientation eq "R0" ? $pin_x - [$core xMin] : [$core xMax] - $pin_x}]
  if {$inward < 5 * $dbu} {
    miss "macro $name has its pins against the core edge"
  }
  switch [$master getName] {
    fakeram_256x64 {
      if {abs([$box yMax] - [$core yMax]) > $row} { miss "index queue macro $name is off the north edge" }
    }
    fakeregfile_64x64 {
      if {abs([$box yMin] - [$core yMin]) > $row} { miss "return buffer macro $name is off the south edge" }
    }
    fakeregfile_128x64 {
      set west [expr {[$box xMax] < $lanes_x}]
      if {$west != ($orientation eq "MY")} { miss "partial-sum macro $name faces away from the lanes" }
    }
  }
}
if {$macros != 14} {
  miss "$macros macros, not 14"
}

# Trace each chain from scan_in to scan_out
# Buffers and inverters that repair put on a chain are passed through.
puts "check_floorplan: scan chains"
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} { incr scan_flops }
  if {[regexp {^DFF} $cell]} { incr plain_flops }
}
if {$plain_flops} {
  miss "$plain_flops flops are not scan flops"
}
set chained 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set next [next_in_chain [$port getNet]]
  while {[llength $next] == 1 && [string match *dbInst* [lindex $next 0]]} {
    incr length
    set next [next_in_chain [[[lindex $next 0] findITerm QN] getNet]]
    if {$length > $scan_flops} break
  }
  if {[llength $next] != 1 || [lindex $next 0] ne "scan_out\[$chain\]"} {
    miss "chain $chain stops after $length flops at {[lrange $next 0 2]}"
  }
  lappend lengths $length
  incr chained $length
}
puts "check_floorplan: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $chained of $scan_flops"
if {$chained != $scan_flops} {
  miss "$chained flops on chains, of $scan_flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  miss "chains differ in length by more than one flop"
}

# Check the supply pins and that no signal wire leaves M1 to M5
puts "check_floorplan: layers"
foreach name {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  if {[lsort -unique $layers] ne "M6"} {
    miss "$name pins are on [lsort -unique $layers], not M6"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > 5} {
      miss "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

if {$misses} {
  puts "check_floorplan: $misses failed"
  exit 1
}
puts "check_floorplan: all passed"
