# nmp_top constraints for the flow

source constraints/nmp_top/func.sdc

# Free the scan enable
# The flow times it, so that the shift paths get hold repair and scan_en
# gets its buffer tree. test_mode stays at 0 as in functional use: it is
# constant in both modes that sign-off times, and freed here it reached
# every clock gate of a partition, a path 355 ps short that held back the
# repair of all the others.
unset_case_analysis [get_ports scan_en]

# Give scan_en two core cycles
# It is static in functional use, and the scan_shift mode times it against
# 10 ns, so a single core cycle would only squeeze the logic beside its tree.
# Its hold check stays as it is.
set_max_delay 1904 -from [get_ports scan_en]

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
