# One rank partition, hardened once and placed four times.
kind = "block"
kit = "asap7"
cells = 140000                      # twice the planned 70,000

[limits]
ir_drop_pct = 0.5                   # the partition's share of 3% per rail; the top has 2.5

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0       # full load, for static IR
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952                   # 1.05 GHz, DDR5-8400 at 1:4
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0                    # 100 MHz shift
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 140.40 x 151.20 um, which starts the core at
# 55% utilization, the specification's 56% less the routing gaps of the
# partial-sum columns
[[goal]]
figure = "die_area_um2"
max = 21229
