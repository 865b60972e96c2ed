# Partition macro placement

# Find the macros by their masters, in name order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set index_queue [macros_of fakeram_256x64]
set return_buffer [macros_of fakeregfile_64x64]
set partial_sums [macros_of fakeregfile_128x64]
puts "Macros: [llength $index_queue] index queue, [llength $return_buffer] return buffer, [llength $partial_sums] partial sums"

# Read the core box and the macro sizes
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [size_of fakeram_256x64] queue_width queue_height
lassign [size_of fakeregfile_64x64] buffer_width buffer_height
lassign [size_of fakeregfile_128x64] sum_width sum_height

# Place one macro on the site grid
# Every macro has its pins on the left edge, so MY turns them east.
proc place_at {name x y orientation} {
  set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  return $x
}

# Index queue in the north-west corner, under the ix_ pins
# The two macros face each other across a channel that holds their
# read and write logic and the hold buffers on their inputs.
set queue_channel 14.0
set queue_y [expr {$core_y1 - $queue_height}]
place_at [lindex $index_queue 0] $core_x0 $queue_y MY
place_at [lindex $index_queue 1] [expr {$core_x0 + $queue_width + $queue_channel}] $queue_y R0
set west_strip [expr {2 * $queue_width + $queue_channel + 2.0}]

# Partial sums in two columns of four, pins toward the lanes
# The west column faces east and the east column, flush with the core
# edge, faces west. Both stand near the north edge, away from the
# return buffer. The macros block M1 to M4 and the partition routes
# east-west only on M2 and M4, so the west column leaves 17-row gaps
# under its lower three macros for the wires between the scheduler and
# the lanes, and both columns keep 12 rows free under the north edge
# and 8 above the south edge, where wires run along the edges. The top two macros
# abut, since the index queue closes that gap from the west anyway. The
# east column keeps the same rows, so both halves of the lanes see the
# same wires.
set column_gap [expr {17 * 0.270}]
set column_y [expr {$core_y1 - 12 * 0.270 - 4 * $sum_height - 2 * $column_gap}]
set column_rows {}
foreach row {0 1 2 3} {
  lappend column_rows [expr {$column_y + $row * $sum_height + min($row, 2) * $column_gap}]
}
set west_x [expr {$core_x0 + $west_strip}]
set east_x [expr {0.054 * floor(($core_x1 - $sum_width) / 0.054)}]
foreach name [lrange $partial_sums 0 3] y $column_rows {
  place_at $name $west_x $y MY
}
foreach name [lrange $partial_sums 4 7] y $column_rows {
  place_at $name $east_x $y R0
}

# Keep cells out of the west column's gaps, which are for wires
# A soft blockage still let repair and legalization put cells there,
# and the gaps then overflowed in global routing and left the router
# short of horizontal tracks. The rows across each gap are cut, so that
# no cell, tap or filler stands in it.
# The strip under the column, between it and the south edge, carries the
# same wires and is cut too. Each cut reaches 1.5 um past the column on
# both sides, since the wires crowd in at the mouths.
set gaps [list [list $core_y0 $column_y]]
foreach y [lrange $column_rows 0 1] {
  lappend gaps [list [expr {$y + $sum_height}] [expr {$y + $sum_height + $column_gap}]]
}
foreach gap $gaps {
  lassign $gap low high
  set gap_x0 [expr {round(($west_x - 1.5) * $dbu)}]
  set gap_x1 [expr {round(($west_x + $sum_width + 1.5) * $dbu)}]
  set gap_y0 [expr {round($low * $dbu)}]
  set gap_y1 [expr {round($high * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $gap_y0 || [$box yMax] > $gap_y1 || [$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($gap_x0 - $x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$x0 + $site_width * int(ceil(double($gap_x1 - $x0) / $site_width))}]
    set east_sites [expr {($x1 - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Return buffer at the south edge, over the read-data pins
# Each pair faces across a channel that holds its write and read
# logic, and the pairs stand back to back in the middle of the lanes,
# so that the gaps to the columns stay wide enough to route.
set buffer_channel 10.0
set group_width [expr {4 * $buffer_width + 2 * $buffer_channel}]
set lanes_x0 [expr {$west_x + $sum_width}]
set lanes_x1 $east_x
set x [expr {($lanes_x0 + $lanes_x1 - $group_width) / 2}]
set x [place_at [lindex $return_buffer 0] $x $core_y0 MY]
set x [place_at [lindex $return_buffer 1] [expr {$x + $buffer_width + $buffer_channel}] $core_y0 R0]

# Keep the back-to-back pair a site apart: obstructions closer than
# the metal spacing are a routing violation.
set x [place_at [lindex $return_buffer 2] [expr {$x + $buffer_width + 0.054}] $core_y0 MY]
place_at [lindex $return_buffer 3] [expr {$x + $buffer_width + $buffer_channel}] $core_y0 R0
