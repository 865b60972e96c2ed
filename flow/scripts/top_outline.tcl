# nmp_top outline

# Measure the partition
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set rank [$db findMaster nmp_rank]
if {$rank eq "NULL"} {
  error "Outline: no LEF for nmp_rank"
}
set rank_width [expr {[$rank getWidth] / double($dbu)}]

# Fit four partitions, three channels and an edge margin either side
# The width is rounded up to the 0.576 um grid that the partitions are
# placed on, and the height down to whole rows at 2.5:1.
set grid 0.576
set row_height 0.270
set edge_margin 5.0
set rank_step [expr {floor(($rank_width + $::env(RANK_CHANNEL)) / $grid + 1e-6) * $grid}]
set die_width [expr {ceil((3 * $rank_step + $rank_width + 2 * $edge_margin) / $grid - 1e-6) * $grid}]
set die_height [expr {floor($die_width / 2.5 / $row_height + 1e-6) * $row_height}]
puts [format "Outline: partition %.3f um wide, die %.3f x %.3f um" $rank_width $die_width $die_height]

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]
