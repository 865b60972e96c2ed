# Placement padding of the wide AND-OR cells

# Keep a site free on each side of the seven- and eight-input AND-OR
# cells. Packed side by side in the select logic of the scheduler and
# the index queue, their pins left the router more nets than tracks at
# one spot. About 4,000 of them take 0.6% more of the core.
set wide_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(AO|OA)33(x2|1x1|2x1|3x1)_ASAP7} [$master getName]]} {
      lappend wide_masters [$master getName]
    }
  }
}
set_placement_padding -masters $wide_masters -left 1 -right 1
