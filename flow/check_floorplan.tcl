# Floorplan and scan check

# Load the placed design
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
set design [$block getName]
puts "check_floorplan: $stage of $design"

# Choose the targets by design
if {$design eq "nmp_top"} {
  # Check the flow settings
  puts "check_floorplan: settings"
  set expected {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7}
  dict for {name value} $expected {
    if {![info exists ::env($name)] || $::env($name) ne $value} {
      miss "setting $name is [expr {[info exists ::env($name)] ? $::env($name) : {unset}}], not $value"
    }
  }

  # Check the partitions along the south edge
  # Each sits at R0, so that its DFI pins face the south edge, and the
  # copies run west to east with at most 10 um between them.
  puts "check_floorplan: partitions"
  set die [$block getDieArea]
  set ranks {}
  for {set k 0} {$k < 4} {incr k} {
    set inst [$block findInst u_rank$k]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "nmp_rank"} {
      miss "partition u_rank$k is missing"
      continue
    }
    lappend ranks $inst
    if {[$inst getOrient] ne "R0"} {
      miss "partition u_rank$k is [$inst getOrient], not R0"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      miss "partition u_rank$k is not fixed"
    }
    set box [$inst getBBox]
    if {[um [expr {[$box yMin] - [$die yMin]}]] > 5.0} {
      miss [format "partition u_rank$k is %.2f um off the south edge" [um [expr {[$box yMin] - [$die yMin]}]]]
    }
    foreach iterm [$inst getITerms] {
      if {[string match dfi_* [[$iterm getMTerm] getName]] && [[$iterm getBBox] yMin] > [$box yMin]} {
        miss "partition u_rank$k has pin [[$iterm getMTerm] getName] off its south edge"
        break
      }
    }
  }
  set rank_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nmp_rank"} { incr rank_count }
  }
  # Stop without all four, since the rest is measured from them
  if {$rank_count != 4 || [llength $ranks] != 4} {
    miss "$rank_count partitions, not u_rank0 to u_rank3"
    puts "check_floorplan: $misses failed"
    exit 1
  }
  set rank_width [um [[[lindex $ranks 0] getMaster] getWidth]]
  set rank_top 0
  set channels 0.0
  for {set k 0} {$k < 4} {incr k} {
    set box [[lindex $ranks $k] getBBox]
    set rank_top [expr {max($rank_top, [$box yMax])}]
    if {$k == 0} continue
    set previous [[lindex $ranks [expr {$k - 1}]] getBBox]
    set channel [um [expr {[$box xMin] - [$previous xMax]}]]
    set channels [expr {$channels + $channel}]
    if {$channel < 0.0 || $channel > 10.0} {
      miss [format "channel west of u_rank$k is %.3f um, not 0 to 10 um" $channel]
    }
    if {[$box yMin] != [$previous yMin]} {
      miss "u_rank$k is not in line with u_rank[expr {$k - 1}]"
    }
  }

  # Check the outline: four widths, three channels and two 5 um margins
  # The width may exceed the sum by one step of the 0.576 um placement
  # grid, and the height is the width over 2.5, rounded down to rows.
  puts "check_floorplan: outline"
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set west_margin [um [expr {[[[lindex $ranks 0] getBBox] xMin] - [$die xMin]}]]
  set east_margin [um [expr {[$die xMax] - [[[lindex $ranks 3] getBBox] xMax]}]]
  set least_width [expr {4 * $rank_width + $channels + 2 * 5.0}]
  puts [format "check_floorplan: die %.3f x %.3f um, partitions %.3f um wide, margins %.3f and %.3f um" \
    $die_width $die_height $rank_width $west_margin $east_margin]
  if {$west_margin < 5.0 || $east_margin < 5.0} {
    miss [format "edge margins %.3f and %.3f um are under 5 um" $west_margin $east_margin]
  }
  if {$die_width > $least_width + 0.576 + 1e-6} {
    miss [format "die width %.3f um is over %.3f um for four partitions and their channels" $die_width [expr {$least_width + 0.576}]]
  }
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set wanted_height [expr {floor($die_width / 2.5 / $row_height + 1e-6) * $row_height}]
  if {abs($die_height - $wanted_height) > 0.001} {
    miss [format "die height %.3f um is not %.3f um (width over 2.5 in whole rows)" $die_height $wanted_height]
  }

  # Check the keep-out on the north edge
  puts "check_floorplan: keep-out"
  set keepout [list [expr {[$die xMin] + round(0.55 * [$die dx])}] [expr {[$die yMin] + round(0.8 * [$die dy])}] \
    [expr {[$die xMin] + round(0.675 * [$die dx])}] [$die yMax]]
  lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
  puts [format "check_floorplan: keep-out from x %.3f to %.3f um, y %.3f to %.3f um" \
    [um $keepout_left] [um $keepout_right] [um $keepout_bottom] [um $keepout_top]]
  if {[um [expr {$keepout_bottom - $rank_top}]] < 8.0} {
    miss [format "only %.3f um between the partitions and the keep-out" [um [expr {$keepout_bottom - $rank_top}]]]
  }
  # Compare a box with the keep-out, to 0.01 um
  proc same_box {box target} {
    set tolerance 10
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] wanted $target {
      if {abs($value - $wanted) > $tolerance} { return 0 }
    }
    return 1
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [same_box [$blockage getBBox] $keepout]} { set blocked 1 }
  }
  if {!$blocked} {
    miss "no placement blockage on the keep-out"
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[same_box $box $keepout]} { lappend obstructed [[$box getTechLayer] getName] }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
      miss "no obstruction on [$layer getName] over the keep-out"
    }
  }
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $keepout_right && [$box xMax] > $keepout_left && [$box yMin] < $keepout_top && [$box yMax] > $keepout_bottom} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside]} {
    miss "[llength $inside] cells in the keep-out, such as [lrange $inside 0 2]"
  }

  # Check the sides of the ports
  # The host streams split around the keep-out, clock and reset sit at the
  # centre of the north edge, and each DFI port lies under the partition
  # pin that it feeds.
  puts "check_floorplan: ports"
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {![llength $boxes]} {
      miss "port $name is not placed"
      continue
    }
    set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set edge inside
    if {$top == [$die yMax]} { set edge north }
    if {$bottom == [$die yMin]} { set edge south }
    if {$left == [$die xMin]} { set edge west }
    if {$right == [$die xMax]} { set edge east }
    foreach box $boxes {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 2 || $level > 7} {
        miss "port $name is on [[$box getTechLayer] getName]"
      }
    }

    if {[string match idx_* $name]} {
      set wanted north
      if {$right > $keepout_left} { miss "port $name is not west of the keep-out" }
    } elseif {[string match res_* $name]} {
      set wanted north
      if {$left < $keepout_right} { miss "port $name is not east of the keep-out" }
    } elseif {$name in {clk rst_n}} {
      set wanted north
      if {abs(($left + $right) / 2.0 - $centre) > 0.05 * [$die dx]} { miss "port $name is not at the centre" }
    } elseif {[regexp {^(s_axi_|scan_|irq$|test_mode$)} $name]} {
      set wanted west
    } elseif {[regexp {^dfi([0-3])_(.*)$} $name -> k rest]} {
      set wanted south
      set iterm [[$block findInst u_rank$k] findITerm "dfi_$rest"]
      if {$iterm eq "NULL"} {
        miss "port $name has no pin dfi_$rest on u_rank$k"
      } else {
        set pin_box [$iterm getBBox]
        if {abs(($left + $right) - ([$pin_box xMin] + [$pin_box xMax])) > [$pin_box dx]} {
          miss [format "port $name at x %.3f um is not under its pin on u_rank$k" [um [expr {($left + $right) / 2.0}]]]
        }
      }
    } else {
      miss "port $name has no side in the plan"
      continue
    }
    if {$edge ne $wanted} {
      miss "port $name is on the $edge edge, not $wanted"
    }
  }
  puts "check_floorplan: $ports signal ports"

  # Check the top's macros in the north band
  # The staging SRAMs lie west of the keep-out under the idx_ ports, and
  # the result buffer east of it under the res_ ports.
  puts "check_floorplan: macros"
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "nmp_rank"} continue
    incr macros
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      miss "macro $name is not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
      miss "macro $name is [$inst getOrient], not R0"
    }
    if {[$box yMin] < $rank_top || [$box yMax] > [$die yMax]} {
      miss "macro $name is not in the north band"
    }
    switch [$master getName] {
      fakeram_256x64 {
        if {[$box xMax] > $keepout_left} { miss "staging macro $name is not west of the keep-out" }
      }
      fakeregfile_128x64 {
        if {[$box xMin] < $keepout_right} { miss "result buffer macro $name is not east of the keep-out" }
      }
      default {
        miss "macro $name is a [$master getName]"
      }
    }
  }
  if {$macros != 8} {
    miss "$macros macros besides the partitions, not 8"
  }

  # Trace each chain from scan_in to scan_out
  # Chains 0 to 15 pass the top's clk flops and then each partition in
  # turn, with a lockup latch after every partition's scan_out. Each
  # partition's scan_in comes from an AND gate whose other input is
  # scan_en, so that the partitions' scan inputs stay low in functional
  # operation. Chain 16 holds the s_axi_aclk flops alone. Buffers and
  # inverters that repair put on a chain are passed through.
  puts "check_floorplan: scan chains"
  proc chain_loads {net} {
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
        set pin [[$iterm getMTerm] getName]
        if {([string match SDF* $cell] && $pin eq "SI") || ([string match DLL* $cell] && $pin eq "D")
            || ($cell eq "nmp_rank" && [string match scan_in* $pin])
            || ([regexp {^AND2x[0-9]+_} $cell] && [regexp {_scan_gate_[0-9]+$} [$inst getName]] && $pin eq "A")} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
    return $found
  }

  # Trace a pin back to its port, through buffers and clock gates
  proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq ""} { return "" }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} { set input [$driver findITerm A] }
      if {$input eq "NULL"} { return "" }
      set net [$input getNet]
    }
    return ""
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
  for {set chain 0} {$chain <= 16} {incr chain} {
    set clock [expr {$chain < 16 ? "clk" : "s_axi_aclk"}]
    set wanted [expr {$chain < 16 ? [list flops \
      gate u_rank0 lockup gate u_rank1 lockup gate u_rank2 lockup gate u_rank3 lockup "scan_out\[$chain\]"] \
      : [list flops "scan_out\[$chain\]"]}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set path {}
    set length 0
    set last_flop ""
    while {1} {
      set next [chain_loads $net]
      if {[llength $next] != 1} {
        lappend path "[llength $next] loads"
        break
      }
      set item [lindex $next 0]
      if {[string match scan_out* $item]} {
        lappend path $item
        break
      }
      set inst [$item getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell]} {
        if {[lindex $path end] ne "flops"} { lappend path flops }
        incr length
        set last_flop [$inst getName]
        if {[clock_port [$inst findITerm CLK]] ne $clock} {
          miss "chain $chain passes [$inst getName], which is not on $clock"
        }
        set net [[$inst findITerm QN] getNet]
      } elseif {[regexp {^AND2x[0-9]+_} $cell] && [regexp {_scan_gate_[0-9]+$} [$inst getName]]} {
        lappend path gate
        # The gate's other input is the scan enable, through its tree
        if {[clock_port [$inst findITerm B]] ne "scan_en"} {
          miss "scan gate [$inst getName] on chain $chain is not enabled by scan_en"
        }
        set net [[$inst findITerm Y] getNet]
      } elseif {$cell eq "nmp_rank"} {
        set pin [[$item getMTerm] getName]
        if {$pin ne "scan_in\[$chain\]"} {
          miss "chain $chain enters [$inst getName] at $pin"
        }
        lappend path [$inst getName]
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      } else {
        lappend path lockup
        # Repair may upsize a latch after placement
        if {![regexp {^DLLx[0-9]+_} $cell]} {
          miss "lockup latch [$inst getName] is a $cell, not a DLLx latch"
        }
        if {[clock_port [$inst findITerm CLK]] ne "clk"} {
          miss "lockup latch [$inst getName] is not on clk"
        }
        set net [[$inst findITerm Q] getNet]
      }
      if {$net eq "NULL" || [llength $path] > 20 || $length > $scan_flops} {
        lappend path "an open or a loop"
        break
      }
    }
    if {$path ne $wanted} {
      miss "chain $chain runs {$path}, not {$wanted}"
    }
    if {[string match *stage1* $last_flop] && [lindex $path end-1] eq "flops"} {
      miss "chain $chain ends on $last_flop, a synchronizer's first stage"
    }
    puts "check_floorplan: chain $chain, $length top flops on $clock"
    if {$chain < 16} { lappend lengths $length }
    incr chained $length
  }
  puts "check_floorplan: top shares of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $chained of $scan_flops"
  if {$chained != $scan_flops} {
    miss "$chained flops on chains, of $scan_flops"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "top shares of chains 0 to 15 differ by more than one flop"
  }

  # Check the power layers and that no signal wire leaves M1 to M7 or enters the keep-out
  puts "check_floorplan: layers"
  foreach name {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { lappend layers [[$box getTechLayer] getName] }
      }
    }
    foreach layer {M8 M9} {
      if {$layer ni $layers} { miss "$name has no straps on $layer" }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > 7} {
        miss "net [$net getName] is routed on [$layer getName]"
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {![llength $previous]} { set previous [list $x $y] }
        lassign $previous from_x from_y
        if {min($x, $from_x) < $keepout_right && max($x, $from_x) > $keepout_left
            && min($y, $from_y) < $keepout_top && max($y, $from_y) > $keepout_bottom} {
          miss "net [$net getName] is routed through the keep-out"
          break
        }
        set previous [list $x $y]
      }
    }
  }
} elseif {$design eq "nmp_rank"} {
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
} else {
  miss "no targets for $design"
}

if {$misses} {
  puts "check_floorplan: $misses failed"
  exit 1
}
puts "check_floorplan: all passed"
