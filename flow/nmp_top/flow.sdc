# nmp_top constraints for the flow

source constraints/nmp_top/func.sdc

# Free the scan enable and the test mode
# The flow times them, so that the shift paths get hold repair, scan_en
# gets its buffer tree, and repair holds both trees to the slew and
# capacitance limits, which sign-off checks on them in every mode. Held
# by case analysis, test_mode carried no slew in the flow, and a BUFx2
# was left on a 188 um branch of its tree (446 ps against 317 ps at the
# slow corner in sign-off).
unset_case_analysis [get_ports {scan_en test_mode}]

# Give scan_en and test_mode two core cycles
# Both are static in functional use, and both sign-off modes hold
# test_mode by case analysis and time scan_en against the 10 ns shift
# clock, so a single core cycle would only squeeze the logic beside their
# trees. test_mode reaches every clock gate of a partition, a path that
# missed one core cycle by 355 ps and held back the repair of the others.
# Their hold checks stay as they are.
set_max_delay 1904 -from [get_ports {scan_en test_mode}]

# Time the scan inputs again
# The functional constraints set them false, but the flow must still pad
# their hold to the first scan flop, which the scan_shift mode checks.
unset_path_exceptions -from [get_ports {scan_in*}]

# Time the scan outputs again
# The last lockup latch of a chain opens on the falling edge, so in shift
# mode its wire to the port has half a period less the port budget. With
# the functional false path in place, repair left that wire 900 ps long.
# Holding the paths to 1200 ps from the clock edge leaves it about 600 ps.
unset_path_exceptions -to [get_ports {scan_out*}]
set_max_delay 1200 -to [get_ports {scan_out*}]

# Partition scan inputs
# With scan_en free here, the partitions' scan inputs have paths from the
# lockup latch ahead of each, which launches on the falling edge. The
# partitions ignore these inputs while scan_en is low, and the scan_shift
# mode times them at its own period, so setup is left to that mode. Hold
# stays, since the latch is there for it.
set_false_path -setup -to [get_pins {u_rank*/scan_in*}]
