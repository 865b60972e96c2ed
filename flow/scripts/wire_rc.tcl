# Wire parasitics for layout estimates

# Take the kit's per-layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock nets on the layers that they route on
# The kit's clock value (51 ohm/um) overstates the tree's wires, which
# run on M4 and M5 at about 20 ohm/um.
set_wire_rc -clock -layers {M4 M5}
