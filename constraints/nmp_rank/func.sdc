# Rank partition, functional mode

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

# Scan held off: shift and the test enable of the clock gates are
# timed in scan_shift alone.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Interfaces
source constraints/nmp_rank/ports.sdc
