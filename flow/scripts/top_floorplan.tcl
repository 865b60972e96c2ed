# nmp_top floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Round to a grid in um
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Convert um to database units
proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# List the instances of one master in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Split the rows that cross a box into the parts either side of it
# Tap insertion fills every row and ignores placement blockages.
proc cut_rows {box} {
  lassign $box left bottom right top
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x [$row_box xMin]
    set y [$row_box yMin]
    set west_sites [expr {($left - $x) / $site_width}]
    set east_x [expr {$x + int(ceil(double($right - $x) / $site_width)) * $site_width}]
    set east_sites [expr {([$row_box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
  }
  return $cut
}

# Read the outline
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts "Floorplan: die $die_width x $die_height um"

# Place the partitions along the south edge
# Their x stays on a 0.576 um grid, a common multiple of the M3, M5 and M7
# pitches, so that their edge pins fall on the top's tracks, and their y
# on a 0.192 um grid, for the M4 and M6 tracks. The channel is rounded
# down, so it never exceeds RANK_CHANNEL.
set grid 0.192
set column_grid 0.576
set ranks [instances_of nmp_rank]
if {[llength $ranks] != 4} {
  error "Floorplan: expected 4 partitions, found [llength $ranks]"
}
set rank_master [[lindex $ranks 0] getMaster]
set rank_width [expr {[$rank_master getWidth] / double($dbu)}]
set rank_height [expr {[$rank_master getHeight] / double($dbu)}]
set rank_step [snap [expr {$rank_width + $::env(RANK_CHANNEL)}] $column_grid]
set rank_x [snap [expr {($die_width - 3 * $rank_step - $rank_width) / 2}] $column_grid]
set rank_y [snap $::env(RANK_SOUTH_GAP) $grid]
foreach inst $ranks {
  $inst setOrient R0
  $inst setLocation [to_dbu $rank_x] [to_dbu $rank_y]
  $inst setPlacementStatus FIRM
  puts "Floorplan: [$inst getName] at ($rank_x, $rank_y)"
  set rank_x [expr {$rank_x + $rank_step}]
}
set band_bottom [expr {$rank_y + $rank_height}]
puts "Floorplan: partitions ${rank_width} x ${rank_height} um, channel [expr {$rank_step - $rank_width}] um"

# Block the keep-out of the fuse bank and process monitor
set keepout_left [expr {0.55 * $die_width}]
set keepout_right [expr {0.675 * $die_width}]
set keepout_bottom [expr {0.8 * $die_height}]
if {$keepout_bottom - $band_bottom < 8} {
  error "Floorplan: only [expr {$keepout_bottom - $band_bottom}] um between the partitions and the keep-out"
}
set keepout [list [to_dbu $keepout_left] [to_dbu $keepout_bottom] [to_dbu $keepout_right] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}
puts "Floorplan: keep-out from x $keepout_left to $keepout_right um, y $keepout_bottom um up"

# Keep the passage under the keep-out free of cells
# Every net between the two halves of the north band that does not climb
# over the partitions runs through the passage between the keep-out and the
# partitions, so the placer may not fill it or its mouths.
set mouth 10.0
set passage [list [to_dbu [expr {$keepout_left - $mouth}]] [to_dbu $band_bottom] \
  [to_dbu [expr {$keepout_right + $mouth}]] [lindex $keepout 1]]
odb::dbBlockage_create $block {*}$passage

puts "Floorplan: [cut_rows $keepout] rows cut at the keep-out, [cut_rows $passage] under it"

# Place the index staging SRAMs under the idx_ pins
# The SRAMs' pins are on their west edge, so each is placed with room for
# the staging logic and hold buffers on that side.
set band_height [expr {$die_height - $band_bottom}]
set macro_pitch 30.0
set stage_rams [instances_of fakeram_256x64]
set ram_height [expr {[[[lindex $stage_rams 0] getMaster] getHeight] / double($dbu)}]
set ram_x [snap [expr {0.25 * $die_width - 1.5 * $macro_pitch}] $grid]
set ram_y [snap [expr {$band_bottom + ($band_height - $ram_height) / 2}] $grid]
foreach inst $stage_rams {
  $inst setOrient R0
  $inst setLocation [to_dbu $ram_x] [to_dbu $ram_y]
  $inst setPlacementStatus FIRM
  puts "Floorplan: [$inst getName] at ($ram_x, $ram_y)"
  set ram_x [expr {$ram_x + $macro_pitch}]
}

# Place the result buffer under the res_ pins
# Each buffer is set a third of an M5 pitch off the M5 tracks. Its M4 pins
# stand in one column at the west edge, between the supply rails, and where
# an M5 track runs right over that column the router drops a via onto every
# pin, whose ends clash with the rails (about 300 violations per buffer).
# Off the tracks, it reaches the pins along M4.
set result_rams [instances_of fakeregfile_128x64]
set m5_pitch 0.048
set macro_pitch [expr {459 * $m5_pitch}]
set file_height [expr {[[[lindex $result_rams 0] getMaster] getHeight] / double($dbu)}]
set file_x [expr {[snap [expr {($keepout_right + $die_width) / 2 - 1.5 * $macro_pitch}] $m5_pitch] + $m5_pitch / 3}]
set file_y [snap [expr {$band_bottom + ($band_height - $file_height) / 2}] $grid]
foreach inst $result_rams {
  $inst setOrient R0
  $inst setLocation [to_dbu $file_x] [to_dbu $file_y]
  $inst setPlacementStatus FIRM
  puts "Floorplan: [$inst getName] at ($file_x, $file_y)"
  set file_x [expr {$file_x + $macro_pitch}]
}

# List the ports of some groups, in order
proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend names $name
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

# Spread ports evenly along one edge
proc place_row {names layer edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set position [expr {$from + $step / 2}]
  set die [[ord::get_db_block] getDieArea]
  set top [expr {[$die yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach name $names {
    switch $edge {
      north { set location [list $position $top]; set size {0.024 0.48} }
      south { set location [list $position 0]; set size {0.024 0.48} }
      west { set location [list 0 $position]; set size {0.48 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts "Floorplan: $count ports on the $edge edge, $layer, [format %.3f $step] um apart"
}

# Put the host streams on the north edge, either side of the keep-out
set margin 10.0
set clock_x [expr {0.5 * $die_width}]
place_row [ports_like {idx_valid idx_ready idx_data*}] M5 north $margin [expr {$clock_x - 4}]
place_row [ports_like {res_valid res_ready res_last res_bag* res_data*}] M5 north \
  [expr {$keepout_right + 4}] [expr {$die_width - $margin}]

# Put clock and reset near the centre
place_row {clk rst_n} M5 north $clock_x [expr {$clock_x + 4}]

# Put AXI4-Lite, interrupt and test on the west edge, top down
set west_ports [ports_like {s_axi_aclk s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq test_mode scan_en scan_in* scan_out*}]
set west_step 0.384
set west_top [expr {$die_height - 2}]
place_row [lreverse $west_ports] M4 west [expr {$west_top - [llength $west_ports] * $west_step}] $west_top

# Put each DFI port straight under the partition pin that it feeds
# Each port is exactly as wide as the wire that reaches it. Wider ports on
# M3 broke the layer's width table, and the wire ends fell short of the
# minimum area once the port shapes were taken away.
foreach inst $ranks {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match dfi_* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
      set width [expr {[$layer getWidth] / double($dbu)}]
      place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x 0] \
        -pin_size [list $width 0.48] -force_to_die_boundary
      incr count
    }
  }
  puts "Floorplan: $count DFI ports under [$inst getName]"
}

# Swap the flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
