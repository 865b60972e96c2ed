# Partition pin placement

# Read the pin order
source flow/nmp_rank/pin_order.tcl

# Spread each group evenly over its share of the edge
# Pins go on M3 tracks, which carry no supply straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc place_row {pins y from to} {
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}]
    place_pin -pin_name $pin -layer M3 -location [list $x $y] -pin_size {0.018 0.144}
    incr index
  }
}

# Keep the south pins clear of the west partial-sum column, which
# stands flush with the south edge between 35% and 42% of the width.
place_row $dfi_command 0.0 2.0 [expr {0.34 * $die_width}]
place_row $dfi_read 0.0 [expr {0.43 * $die_width}] [expr {$die_width - 2.0}]
place_row $north $die_height 2.0 [expr {$die_width - 2.0}]
