# Partition outline

# Sum the cell and macro area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Fix the width and take the height from the utilization
# Four partitions and three 10 um channels must fit the top's width, so
# the width is fixed and the height follows the netlist.
set row_height 0.270
set margin $::env(RANK_CORE_MARGIN)
set die_width $::env(RANK_DIE_WIDTH)
set core_width [expr {$die_width - 2 * $margin}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(RANK_UTILIZATION)}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]

# Keep room for a column of four partial-sum macros, their two 17-row
# routing gaps and the channels of 12 rows above and 8 rows below them
set column_master [[ord::get_db] findMaster fakeregfile_128x64]
set column_height [expr {4.0 * [$column_master getHeight] / $dbu + (2 * 17 + 12 + 8) * $row_height}]
set least_rows [expr {int(ceil($column_height / $row_height))}]
if {$rows < $least_rows} {
  puts [format "Outline: %.1f%% utilization gives %d rows, but the partial-sum columns need %d" \
    $::env(RANK_UTILIZATION) $rows $least_rows]
  set rows $least_rows
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Hand the outline to the floorplan step
unset -nocomplain ::env(CORE_UTILIZATION)
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
