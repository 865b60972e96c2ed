# Rank partition, layout constraints

# Core clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their cells take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Leave scan_en and test_mode free, so that layout repairs hold on the
# shift paths and setup on the functional ones in one pass.

# Interfaces
source constraints/nmp_rank/ports.sdc

# Scan controls
# scan_en and test_mode hold still in functional operation and change
# only between shift bursts on the 10 ns shift clock, so their paths get
# the ten functional cycles of one shift period in place of one. Their
# fan-out trees reach every flop and clock gate, and would otherwise be
# held to 402 ps.
set scan_controls [get_ports {scan_en test_mode}]
set_multicycle_path 10 -setup -from $scan_controls
set_multicycle_path 9 -hold -from $scan_controls

# Hold at the SRAM inputs
# Repair before routing reads the SRAM inputs' hold about 35 ps better
# than the extracted layout at the fast corner, because the wires of the
# SRAM clock buffers are not known yet. The layout keeps 60 ps more hold
# in hand at those inputs alone; sign-off times them with the plain 8 ps.
set sram_clock_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach name {clk rclk wclk} {
    set pin [get_pins -quiet [get_full_name $sram]/$name]
    if {[llength $pin]} {
      lappend sram_clock_pins $pin
    }
  }
}
set_clock_uncertainty -hold 68 $sram_clock_pins
