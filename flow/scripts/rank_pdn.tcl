# Partition power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6
# The top drops onto the M6 straps from M7, so they are the pins. Both
# strap layers have a pair every 2.7 um. At 5.4 um a narrow SRAM met one M5
# strap a rail and its drop was 1.38%; halving the M5 pitch gave 0.68%,
# against the partition's 0.5%, most of it along the M5 straps between
# M6 crossings.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join each SRAM's M4 rails to the M5 straps over it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
