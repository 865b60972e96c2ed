# nmp_top constraints for the flow

source constraints/nmp_top/func.sdc

# Free the test controls
# The flow times them, so that the shift paths get hold repair and scan_en
# gets its buffer tree.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Give scan_en two core cycles
# It is static in functional use, and the scan_shift mode times it against
# 10 ns, so a single core cycle would only squeeze the logic beside its tree.
# Its hold check stays as it is.
set_max_delay 1904 -from [get_ports scan_en]

# Time the scan inputs again
# The functional constraints set them false, but the flow must still pad
# their hold to the first scan flop, which the scan_shift mode checks.
unset_path_exceptions -from [get_ports {scan_in*}]
