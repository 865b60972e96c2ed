# The engine's top level, from the specification's targets.
kind = "block"
kit = "asap7"
cells = 60000                       # twice the planned 30,000 of the top's own logic

[limits]
ir_drop_pct = 2.5                   # the top's share of 3% per rail; the partition has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0       # full load, for static IR
macro_mw.fakeregfile_128x64 = 1.5

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952                   # 1.05 GHz, DDR5-8400 at 1:4
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.904                   # 525 MHz, the core clock divided by two
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0                    # 100 MHz shift
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = ["dfi*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["idx_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.950]             # against the AXI4-Lite clock
output_ns = [0.0, 0.950]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock, reset and test ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: 134 GB/s at 16 lanes, scaled by the lane count
[[goal]]
figure = "gbps_per_lane"
value = "bench_module_gbps / bench_lanes"
min = 8.375

# Outline at RTL freeze: 601.92 x 240.57 um, the four partitions with
# their channels along the south edge at about 2.5:1
[[goal]]
figure = "die_area_um2"
max = 144804
