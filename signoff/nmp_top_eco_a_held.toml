# Top level, ECO a revision routed between the base's held wires in the partition (a trial), with those partitions
include = "signoff/nmp_top.limits.toml"
design = "build/eco_a/designs/nmp_top.json"
patience = 3

# s_axi_aclk is the core clock divided by two, with a fixed phase
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/nmp_top/synth/nmp_top.v"
def = "build/eco_a_held/nmp_top/6_final.def"
gds = "build/eco_a_held/nmp_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nmp_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/nmp_top/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "nmp_rank"
lef = "build/eco_a_held/nmp_rank/views/nmp_rank.lef"
gds = "build/nmp_rank/orfs/results/asap7/nmp_rank/eco_a_held/6_final.gds"
lib = { slow = "build/eco_a_held/nmp_rank/views/nmp_rank_WC.lib", typical = "build/eco_a_held/nmp_rank/views/nmp_rank_TC.lib", fast = "build/eco_a_held/nmp_rank/views/nmp_rank_BC.lib" }
report = "build/signoff/nmp_rank_eco_a_held/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the core through the two-flop synchronizer u_core_reset (Specification, Resets)"

# Structure
[[allow]]
what = "latch"
names = ["u_rank*_lockup_*"]
reason = "lockup latches after each partition's scan_out on chains 0 to 15, inserted with the chains"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY; errors are reported in ERR (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the register map is word aligned, and bits 14, 15, 30 and 31 are reserved in every register (Interface, Registers)"

# ECO on the routed base
# The top of ECO a is the base top with the new partition, and hold
# buffers at the top's ends that the partition's new views tightened.
[frozen]
start = "build/nmp_top/orfs/results/asap7/nmp_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO a changes the partition, whose outline and pins stay as the base built them; the top only gains hold buffers for the partition's new timing views, in free sites, so no base cell moves or is removed (Specification, ECOs designed in)"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

# Supply bumps, written by scripts/bump_sources.py from the floorplan log and DEF
# (58 VDD and 54 VSS bumps, each a 16 um pad over M9 straps)
[power.sources]
VDD = [
  ["M9", 32.760, 3.785], ["M9", 32.760, 7.785], ["M9", 32.760, 11.785], ["M9", 32.760, 15.785], ["M9", 40.360, 3.785], ["M9", 40.360, 7.785], ["M9", 40.360, 11.785], ["M9", 40.360, 15.785],
  ["M9", 32.760, 49.785], ["M9", 32.760, 53.785], ["M9", 32.760, 57.785], ["M9", 32.760, 61.785], ["M9", 32.760, 65.785], ["M9", 40.360, 49.785], ["M9", 40.360, 53.785], ["M9", 40.360, 57.785], ["M9", 40.360, 61.785], ["M9", 40.360, 65.785],
  ["M9", 32.760, 99.785], ["M9", 32.760, 103.785], ["M9", 32.760, 107.785], ["M9", 32.760, 111.785], ["M9", 32.760, 115.785], ["M9", 40.360, 99.785], ["M9", 40.360, 103.785], ["M9", 40.360, 107.785], ["M9", 40.360, 111.785], ["M9", 40.360, 115.785],
  ["M9", 32.760, 149.785], ["M9", 32.760, 153.785], ["M9", 32.760, 157.785], ["M9", 32.760, 161.785], ["M9", 32.760, 165.785], ["M9", 40.360, 149.785], ["M9", 40.360, 153.785], ["M9", 40.360, 157.785], ["M9", 40.360, 161.785], ["M9", 40.360, 165.785],
  ["M9", 32.760, 199.785], ["M9", 32.760, 203.785], ["M9", 32.760, 207.785], ["M9", 32.760, 211.785], ["M9", 32.760, 215.785], ["M9", 40.360, 199.785], ["M9", 40.360, 203.785], ["M9", 40.360, 207.785], ["M9", 40.360, 211.785], ["M9", 40.360, 215.785],
  ["M9", 82.760, 3.785], ["M9", 82.760, 7.785], ["M9", 82.760, 11.785], ["M9", 82.760, 15.785], ["M9", 90.360, 3.785], ["M9", 90.360, 7.785], ["M9", 90.360, 11.785], ["M9", 90.360, 15.785],
  ["M9", 82.760, 49.785], ["M9", 82.760, 53.785], ["M9", 82.760, 57.785], ["M9", 82.760, 61.785], ["M9", 82.760, 65.785], ["M9", 90.360, 49.785], ["M9", 90.360, 53.785], ["M9", 90.360, 57.785], ["M9", 90.360, 61.785], ["M9", 90.360, 65.785],
  ["M9", 82.760, 99.785], ["M9", 82.760, 103.785], ["M9", 82.760, 107.785], ["M9", 82.760, 111.785], ["M9", 82.760, 115.785], ["M9", 90.360, 99.785], ["M9", 90.360, 103.785], ["M9", 90.360, 107.785], ["M9", 90.360, 111.785], ["M9", 90.360, 115.785],
  ["M9", 82.760, 149.785], ["M9", 82.760, 153.785], ["M9", 82.760, 157.785], ["M9", 82.760, 161.785], ["M9", 82.760, 165.785], ["M9", 90.360, 149.785], ["M9", 90.360, 153.785], ["M9", 90.360, 157.785], ["M9", 90.360, 161.785], ["M9", 90.360, 165.785],
  ["M9", 82.760, 199.785], ["M9", 82.760, 203.785], ["M9", 82.760, 207.785], ["M9", 82.760, 211.785], ["M9", 82.760, 215.785], ["M9", 90.360, 199.785], ["M9", 90.360, 203.785], ["M9", 90.360, 207.785], ["M9", 90.360, 211.785], ["M9", 90.360, 215.785],
  ["M9", 132.760, 3.785], ["M9", 132.760, 7.785], ["M9", 132.760, 11.785], ["M9", 132.760, 15.785], ["M9", 140.360, 3.785], ["M9", 140.360, 7.785], ["M9", 140.360, 11.785], ["M9", 140.360, 15.785],
  ["M9", 132.760, 49.785], ["M9", 132.760, 53.785], ["M9", 132.760, 57.785], ["M9", 132.760, 61.785], ["M9", 132.760, 65.785], ["M9", 140.360, 49.785], ["M9", 140.360, 53.785], ["M9", 140.360, 57.785], ["M9", 140.360, 61.785], ["M9", 140.360, 65.785],
  ["M9", 132.760, 99.785], ["M9", 132.760, 103.785], ["M9", 132.760, 107.785], ["M9", 132.760, 111.785], ["M9", 132.760, 115.785], ["M9", 140.360, 99.785], ["M9", 140.360, 103.785], ["M9", 140.360, 107.785], ["M9", 140.360, 111.785], ["M9", 140.360, 115.785],
  ["M9", 132.760, 149.785], ["M9", 132.760, 153.785], ["M9", 132.760, 157.785], ["M9", 132.760, 161.785], ["M9", 132.760, 165.785], ["M9", 140.360, 149.785], ["M9", 140.360, 153.785], ["M9", 140.360, 157.785], ["M9", 140.360, 161.785], ["M9", 140.360, 165.785],
  ["M9", 132.760, 199.785], ["M9", 132.760, 203.785], ["M9", 132.760, 207.785], ["M9", 132.760, 211.785], ["M9", 132.760, 215.785], ["M9", 140.360, 199.785], ["M9", 140.360, 203.785], ["M9", 140.360, 207.785], ["M9", 140.360, 211.785], ["M9", 140.360, 215.785],
  ["M9", 182.760, 3.785], ["M9", 182.760, 7.785], ["M9", 182.760, 11.785], ["M9", 182.760, 15.785], ["M9", 190.360, 3.785], ["M9", 190.360, 7.785], ["M9", 190.360, 11.785], ["M9", 190.360, 15.785],
  ["M9", 182.760, 49.785], ["M9", 182.760, 53.785], ["M9", 182.760, 57.785], ["M9", 182.760, 61.785], ["M9", 182.760, 65.785], ["M9", 190.360, 49.785], ["M9", 190.360, 53.785], ["M9", 190.360, 57.785], ["M9", 190.360, 61.785], ["M9", 190.360, 65.785],
  ["M9", 182.760, 99.785], ["M9", 182.760, 103.785], ["M9", 182.760, 107.785], ["M9", 182.760, 111.785], ["M9", 182.760, 115.785], ["M9", 190.360, 99.785], ["M9", 190.360, 103.785], ["M9", 190.360, 107.785], ["M9", 190.360, 111.785], ["M9", 190.360, 115.785],
  ["M9", 182.760, 149.785], ["M9", 182.760, 153.785], ["M9", 182.760, 157.785], ["M9", 182.760, 161.785], ["M9", 182.760, 165.785], ["M9", 190.360, 149.785], ["M9", 190.360, 153.785], ["M9", 190.360, 157.785], ["M9", 190.360, 161.785], ["M9", 190.360, 165.785],
  ["M9", 182.760, 199.785], ["M9", 182.760, 203.785], ["M9", 182.760, 207.785], ["M9", 182.760, 211.785], ["M9", 182.760, 215.785], ["M9", 190.360, 199.785], ["M9", 190.360, 203.785], ["M9", 190.360, 207.785], ["M9", 190.360, 211.785], ["M9", 190.360, 215.785],
  ["M9", 232.760, 3.785], ["M9", 232.760, 7.785], ["M9", 232.760, 11.785], ["M9", 232.760, 15.785], ["M9", 240.360, 3.785], ["M9", 240.360, 7.785], ["M9", 240.360, 11.785], ["M9", 240.360, 15.785],
  ["M9", 232.760, 49.785], ["M9", 232.760, 53.785], ["M9", 232.760, 57.785], ["M9", 232.760, 61.785], ["M9", 232.760, 65.785], ["M9", 240.360, 49.785], ["M9", 240.360, 53.785], ["M9", 240.360, 57.785], ["M9", 240.360, 61.785], ["M9", 240.360, 65.785],
  ["M9", 232.760, 99.785], ["M9", 232.760, 103.785], ["M9", 232.760, 107.785], ["M9", 232.760, 111.785], ["M9", 232.760, 115.785], ["M9", 240.360, 99.785], ["M9", 240.360, 103.785], ["M9", 240.360, 107.785], ["M9", 240.360, 111.785], ["M9", 240.360, 115.785],
  ["M9", 232.760, 149.785], ["M9", 232.760, 153.785], ["M9", 232.760, 157.785], ["M9", 232.760, 161.785], ["M9", 232.760, 165.785], ["M9", 240.360, 149.785], ["M9", 240.360, 153.785], ["M9", 240.360, 157.785], ["M9", 240.360, 161.785], ["M9", 240.360, 165.785],
  ["M9", 232.760, 199.785], ["M9", 232.760, 203.785], ["M9", 232.760, 207.785], ["M9", 232.760, 211.785], ["M9", 232.760, 215.785], ["M9", 240.360, 199.785], ["M9", 240.360, 203.785], ["M9", 240.360, 207.785], ["M9", 240.360, 211.785], ["M9", 240.360, 215.785],
  ["M9", 282.760, 3.785], ["M9", 282.760, 7.785], ["M9", 282.760, 11.785], ["M9", 282.760, 15.785], ["M9", 290.360, 3.785], ["M9", 290.360, 7.785], ["M9", 290.360, 11.785], ["M9", 290.360, 15.785],
  ["M9", 282.760, 49.785], ["M9", 282.760, 53.785], ["M9", 282.760, 57.785], ["M9", 282.760, 61.785], ["M9", 282.760, 65.785], ["M9", 290.360, 49.785], ["M9", 290.360, 53.785], ["M9", 290.360, 57.785], ["M9", 290.360, 61.785], ["M9", 290.360, 65.785],
  ["M9", 282.760, 99.785], ["M9", 282.760, 103.785], ["M9", 282.760, 107.785], ["M9", 282.760, 111.785], ["M9", 282.760, 115.785], ["M9", 290.360, 99.785], ["M9", 290.360, 103.785], ["M9", 290.360, 107.785], ["M9", 290.360, 111.785], ["M9", 290.360, 115.785],
  ["M9", 282.760, 149.785], ["M9", 282.760, 153.785], ["M9", 282.760, 157.785], ["M9", 282.760, 161.785], ["M9", 282.760, 165.785], ["M9", 290.360, 149.785], ["M9", 290.360, 153.785], ["M9", 290.360, 157.785], ["M9", 290.360, 161.785], ["M9", 290.360, 165.785],
  ["M9", 282.760, 199.785], ["M9", 282.760, 203.785], ["M9", 282.760, 207.785], ["M9", 282.760, 211.785], ["M9", 282.760, 215.785], ["M9", 290.360, 199.785], ["M9", 290.360, 203.785], ["M9", 290.360, 207.785], ["M9", 290.360, 211.785], ["M9", 290.360, 215.785],
  ["M9", 332.760, 3.785], ["M9", 332.760, 7.785], ["M9", 332.760, 11.785], ["M9", 332.760, 15.785], ["M9", 340.360, 3.785], ["M9", 340.360, 7.785], ["M9", 340.360, 11.785], ["M9", 340.360, 15.785],
  ["M9", 332.760, 49.785], ["M9", 332.760, 53.785], ["M9", 332.760, 57.785], ["M9", 332.760, 61.785], ["M9", 332.760, 65.785], ["M9", 340.360, 49.785], ["M9", 340.360, 53.785], ["M9", 340.360, 57.785], ["M9", 340.360, 61.785], ["M9", 340.360, 65.785],
  ["M9", 332.760, 99.785], ["M9", 332.760, 103.785], ["M9", 332.760, 107.785], ["M9", 332.760, 111.785], ["M9", 332.760, 115.785], ["M9", 340.360, 99.785], ["M9", 340.360, 103.785], ["M9", 340.360, 107.785], ["M9", 340.360, 111.785], ["M9", 340.360, 115.785],
  ["M9", 332.760, 149.785], ["M9", 332.760, 153.785], ["M9", 332.760, 157.785], ["M9", 332.760, 161.785], ["M9", 332.760, 165.785], ["M9", 340.360, 149.785], ["M9", 340.360, 153.785], ["M9", 340.360, 157.785], ["M9", 340.360, 161.785], ["M9", 340.360, 165.785],
  ["M9", 382.760, 3.785], ["M9", 382.760, 7.785], ["M9", 382.760, 11.785], ["M9", 382.760, 15.785], ["M9", 390.360, 3.785], ["M9", 390.360, 7.785], ["M9", 390.360, 11.785], ["M9", 390.360, 15.785],
  ["M9", 382.760, 49.785], ["M9", 382.760, 53.785], ["M9", 382.760, 57.785], ["M9", 382.760, 61.785], ["M9", 382.760, 65.785], ["M9", 390.360, 49.785], ["M9", 390.360, 53.785], ["M9", 390.360, 57.785], ["M9", 390.360, 61.785], ["M9", 390.360, 65.785],
  ["M9", 382.760, 99.785], ["M9", 382.760, 103.785], ["M9", 382.760, 107.785], ["M9", 382.760, 111.785], ["M9", 382.760, 115.785], ["M9", 390.360, 99.785], ["M9", 390.360, 103.785], ["M9", 390.360, 107.785], ["M9", 390.360, 111.785], ["M9", 390.360, 115.785],
  ["M9", 382.760, 149.785], ["M9", 382.760, 153.785], ["M9", 382.760, 157.785], ["M9", 382.760, 161.785], ["M9", 382.760, 165.785], ["M9", 390.360, 149.785], ["M9", 390.360, 153.785], ["M9", 390.360, 157.785], ["M9", 390.360, 161.785], ["M9", 390.360, 165.785],
  ["M9", 432.760, 3.785], ["M9", 432.760, 7.785], ["M9", 432.760, 11.785], ["M9", 432.760, 15.785], ["M9", 440.360, 3.785], ["M9", 440.360, 7.785], ["M9", 440.360, 11.785], ["M9", 440.360, 15.785],
  ["M9", 432.760, 49.785], ["M9", 432.760, 53.785], ["M9", 432.760, 57.785], ["M9", 432.760, 61.785], ["M9", 432.760, 65.785], ["M9", 440.360, 49.785], ["M9", 440.360, 53.785], ["M9", 440.360, 57.785], ["M9", 440.360, 61.785], ["M9", 440.360, 65.785],
  ["M9", 432.760, 99.785], ["M9", 432.760, 103.785], ["M9", 432.760, 107.785], ["M9", 432.760, 111.785], ["M9", 432.760, 115.785], ["M9", 440.360, 99.785], ["M9", 440.360, 103.785], ["M9", 440.360, 107.785], ["M9", 440.360, 111.785], ["M9", 440.360, 115.785],
  ["M9", 432.760, 149.785], ["M9", 432.760, 153.785], ["M9", 432.760, 157.785], ["M9", 432.760, 161.785], ["M9", 432.760, 165.785], ["M9", 440.360, 149.785], ["M9", 440.360, 153.785], ["M9", 440.360, 157.785], ["M9", 440.360, 161.785], ["M9", 440.360, 165.785],
  ["M9", 432.760, 199.785], ["M9", 432.760, 203.785], ["M9", 432.760, 207.785], ["M9", 432.760, 211.785], ["M9", 432.760, 215.785], ["M9", 440.360, 199.785], ["M9", 440.360, 203.785], ["M9", 440.360, 207.785], ["M9", 440.360, 211.785], ["M9", 440.360, 215.785],
  ["M9", 482.760, 3.785], ["M9", 482.760, 7.785], ["M9", 482.760, 11.785], ["M9", 482.760, 15.785], ["M9", 490.360, 3.785], ["M9", 490.360, 7.785], ["M9", 490.360, 11.785], ["M9", 490.360, 15.785],
  ["M9", 482.760, 49.785], ["M9", 482.760, 53.785], ["M9", 482.760, 57.785], ["M9", 482.760, 61.785], ["M9", 482.760, 65.785], ["M9", 490.360, 49.785], ["M9", 490.360, 53.785], ["M9", 490.360, 57.785], ["M9", 490.360, 61.785], ["M9", 490.360, 65.785],
  ["M9", 482.760, 99.785], ["M9", 482.760, 103.785], ["M9", 482.760, 107.785], ["M9", 482.760, 111.785], ["M9", 482.760, 115.785], ["M9", 490.360, 99.785], ["M9", 490.360, 103.785], ["M9", 490.360, 107.785], ["M9", 490.360, 111.785], ["M9", 490.360, 115.785],
  ["M9", 482.760, 149.785], ["M9", 482.760, 153.785], ["M9", 482.760, 157.785], ["M9", 482.760, 161.785], ["M9", 482.760, 165.785], ["M9", 490.360, 149.785], ["M9", 490.360, 153.785], ["M9", 490.360, 157.785], ["M9", 490.360, 161.785], ["M9", 490.360, 165.785],
  ["M9", 482.760, 199.785], ["M9", 482.760, 203.785], ["M9", 482.760, 207.785], ["M9", 482.760, 211.785], ["M9", 482.760, 215.785], ["M9", 490.360, 199.785], ["M9", 490.360, 203.785], ["M9", 490.360, 207.785], ["M9", 490.360, 211.785], ["M9", 490.360, 215.785],
  ["M9", 532.760, 3.785], ["M9", 532.760, 7.785], ["M9", 532.760, 11.785], ["M9", 532.760, 15.785], ["M9", 540.360, 3.785], ["M9", 540.360, 7.785], ["M9", 540.360, 11.785], ["M9", 540.360, 15.785],
  ["M9", 532.760, 49.785], ["M9", 532.760, 53.785], ["M9", 532.760, 57.785], ["M9", 532.760, 61.785], ["M9", 532.760, 65.785], ["M9", 540.360, 49.785], ["M9", 540.360, 53.785], ["M9", 540.360, 57.785], ["M9", 540.360, 61.785], ["M9", 540.360, 65.785],
  ["M9", 532.760, 99.785], ["M9", 532.760, 103.785], ["M9", 532.760, 107.785], ["M9", 532.760, 111.785], ["M9", 532.760, 115.785], ["M9", 540.360, 99.785], ["M9", 540.360, 103.785], ["M9", 540.360, 107.785], ["M9", 540.360, 111.785], ["M9", 540.360, 115.785],
  ["M9", 532.760, 149.785], ["M9", 532.760, 153.785], ["M9", 532.760, 157.785], ["M9", 532.760, 161.785], ["M9", 532.760, 165.785], ["M9", 540.360, 149.785], ["M9", 540.360, 153.785], ["M9", 540.360, 157.785], ["M9", 540.360, 161.785], ["M9", 540.360, 165.785],
  ["M9", 532.760, 199.785], ["M9", 532.760, 203.785], ["M9", 532.760, 207.785], ["M9", 532.760, 211.785], ["M9", 532.760, 215.785], ["M9", 540.360, 199.785], ["M9", 540.360, 203.785], ["M9", 540.360, 207.785], ["M9", 540.360, 211.785], ["M9", 540.360, 215.785],
  ["M9", 582.760, 3.785], ["M9", 582.760, 7.785], ["M9", 582.760, 11.785], ["M9", 582.760, 15.785], ["M9", 590.360, 3.785], ["M9", 590.360, 7.785], ["M9", 590.360, 11.785], ["M9", 590.360, 15.785],
  ["M9", 582.760, 49.785], ["M9", 582.760, 53.785], ["M9", 582.760, 57.785], ["M9", 582.760, 61.785], ["M9", 582.760, 65.785], ["M9", 590.360, 49.785], ["M9", 590.360, 53.785], ["M9", 590.360, 57.785], ["M9", 590.360, 61.785], ["M9", 590.360, 65.785],
  ["M9", 582.760, 99.785], ["M9", 582.760, 103.785], ["M9", 582.760, 107.785], ["M9", 582.760, 111.785], ["M9", 582.760, 115.785], ["M9", 590.360, 99.785], ["M9", 590.360, 103.785], ["M9", 590.360, 107.785], ["M9", 590.360, 111.785], ["M9", 590.360, 115.785],
  ["M9", 582.760, 149.785], ["M9", 582.760, 153.785], ["M9", 582.760, 157.785], ["M9", 582.760, 161.785], ["M9", 582.760, 165.785], ["M9", 590.360, 149.785], ["M9", 590.360, 153.785], ["M9", 590.360, 157.785], ["M9", 590.360, 161.785], ["M9", 590.360, 165.785],
  ["M9", 582.760, 199.785], ["M9", 582.760, 203.785], ["M9", 582.760, 207.785], ["M9", 582.760, 211.785], ["M9", 582.760, 215.785], ["M9", 590.360, 199.785], ["M9", 590.360, 203.785], ["M9", 590.360, 207.785], ["M9", 590.360, 211.785], ["M9", 590.360, 215.785],
]
VSS = [
  ["M9", 57.760, 24.785], ["M9", 57.760, 28.785], ["M9", 57.760, 32.785], ["M9", 57.760, 36.785], ["M9", 57.760, 40.785], ["M9", 65.360, 24.785], ["M9", 65.360, 28.785], ["M9", 65.360, 32.785], ["M9", 65.360, 36.785], ["M9", 65.360, 40.785],
  ["M9", 57.760, 74.785], ["M9", 57.760, 78.785], ["M9", 57.760, 82.785], ["M9", 57.760, 86.785], ["M9", 57.760, 90.785], ["M9", 65.360, 74.785], ["M9", 65.360, 78.785], ["M9", 65.360, 82.785], ["M9", 65.360, 86.785], ["M9", 65.360, 90.785],
  ["M9", 57.760, 124.785], ["M9", 57.760, 128.785], ["M9", 57.760, 132.785], ["M9", 57.760, 136.785], ["M9", 57.760, 140.785], ["M9", 65.360, 124.785], ["M9", 65.360, 128.785], ["M9", 65.360, 132.785], ["M9", 65.360, 136.785], ["M9", 65.360, 140.785],
  ["M9", 57.760, 174.785], ["M9", 57.760, 178.785], ["M9", 57.760, 182.785], ["M9", 57.760, 186.785], ["M9", 57.760, 190.785], ["M9", 65.360, 174.785], ["M9", 65.360, 178.785], ["M9", 65.360, 182.785], ["M9", 65.360, 186.785], ["M9", 65.360, 190.785],
  ["M9", 57.760, 224.785], ["M9", 57.760, 228.785], ["M9", 57.760, 232.785], ["M9", 57.760, 236.785], ["M9", 65.360, 224.785], ["M9", 65.360, 228.785], ["M9", 65.360, 232.785], ["M9", 65.360, 236.785],
  ["M9", 107.760, 24.785], ["M9", 107.760, 28.785], ["M9", 107.760, 32.785], ["M9", 107.760, 36.785], ["M9", 107.760, 40.785], ["M9", 115.360, 24.785], ["M9", 115.360, 28.785], ["M9", 115.360, 32.785], ["M9", 115.360, 36.785], ["M9", 115.360, 40.785],
  ["M9", 107.760, 74.785], ["M9", 107.760, 78.785], ["M9", 107.760, 82.785], ["M9", 107.760, 86.785], ["M9", 107.760, 90.785], ["M9", 115.360, 74.785], ["M9", 115.360, 78.785], ["M9", 115.360, 82.785], ["M9", 115.360, 86.785], ["M9", 115.360, 90.785],
  ["M9", 107.760, 124.785], ["M9", 107.760, 128.785], ["M9", 107.760, 132.785], ["M9", 107.760, 136.785], ["M9", 107.760, 140.785], ["M9", 115.360, 124.785], ["M9", 115.360, 128.785], ["M9", 115.360, 132.785], ["M9", 115.360, 136.785], ["M9", 115.360, 140.785],
  ["M9", 107.760, 174.785], ["M9", 107.760, 178.785], ["M9", 107.760, 182.785], ["M9", 107.760, 186.785], ["M9", 107.760, 190.785], ["M9", 115.360, 174.785], ["M9", 115.360, 178.785], ["M9", 115.360, 182.785], ["M9", 115.360, 186.785], ["M9", 115.360, 190.785],
  ["M9", 107.760, 224.785], ["M9", 107.760, 228.785], ["M9", 107.760, 232.785], ["M9", 107.760, 236.785], ["M9", 115.360, 224.785], ["M9", 115.360, 228.785], ["M9", 115.360, 232.785], ["M9", 115.360, 236.785],
  ["M9", 157.760, 24.785], ["M9", 157.760, 28.785], ["M9", 157.760, 32.785], ["M9", 157.760, 36.785], ["M9", 157.760, 40.785], ["M9", 165.360, 24.785], ["M9", 165.360, 28.785], ["M9", 165.360, 32.785], ["M9", 165.360, 36.785], ["M9", 165.360, 40.785],
  ["M9", 157.760, 74.785], ["M9", 157.760, 78.785], ["M9", 157.760, 82.785], ["M9", 157.760, 86.785], ["M9", 157.760, 90.785], ["M9", 165.360, 74.785], ["M9", 165.360, 78.785], ["M9", 165.360, 82.785], ["M9", 165.360, 86.785], ["M9", 165.360, 90.785],
  ["M9", 157.760, 124.785], ["M9", 157.760, 128.785], ["M9", 157.760, 132.785], ["M9", 157.760, 136.785], ["M9", 157.760, 140.785], ["M9", 165.360, 124.785], ["M9", 165.360, 128.785], ["M9", 165.360, 132.785], ["M9", 165.360, 136.785], ["M9", 165.360, 140.785],
  ["M9", 157.760, 174.785], ["M9", 157.760, 178.785], ["M9", 157.760, 182.785], ["M9", 157.760, 186.785], ["M9", 157.760, 190.785], ["M9", 165.360, 174.785], ["M9", 165.360, 178.785], ["M9", 165.360, 182.785], ["M9", 165.360, 186.785], ["M9", 165.360, 190.785],
  ["M9", 157.760, 224.785], ["M9", 157.760, 228.785], ["M9", 157.760, 232.785], ["M9", 157.760, 236.785], ["M9", 165.360, 224.785], ["M9", 165.360, 228.785], ["M9", 165.360, 232.785], ["M9", 165.360, 236.785],
  ["M9", 207.760, 24.785], ["M9", 207.760, 28.785], ["M9", 207.760, 32.785], ["M9", 207.760, 36.785], ["M9", 207.760, 40.785], ["M9", 215.360, 24.785], ["M9", 215.360, 28.785], ["M9", 215.360, 32.785], ["M9", 215.360, 36.785], ["M9", 215.360, 40.785],
  ["M9", 207.760, 74.785], ["M9", 207.760, 78.785], ["M9", 207.760, 82.785], ["M9", 207.760, 86.785], ["M9", 207.760, 90.785], ["M9", 215.360, 74.785], ["M9", 215.360, 78.785], ["M9", 215.360, 82.785], ["M9", 215.360, 86.785], ["M9", 215.360, 90.785],
  ["M9", 207.760, 124.785], ["M9", 207.760, 128.785], ["M9", 207.760, 132.785], ["M9", 207.760, 136.785], ["M9", 207.760, 140.785], ["M9", 215.360, 124.785], ["M9", 215.360, 128.785], ["M9", 215.360, 132.785], ["M9", 215.360, 136.785], ["M9", 215.360, 140.785],
  ["M9", 207.760, 174.785], ["M9", 207.760, 178.785], ["M9", 207.760, 182.785], ["M9", 207.760, 186.785], ["M9", 207.760, 190.785], ["M9", 215.360, 174.785], ["M9", 215.360, 178.785], ["M9", 215.360, 182.785], ["M9", 215.360, 186.785], ["M9", 215.360, 190.785],
  ["M9", 207.760, 224.785], ["M9", 207.760, 228.785], ["M9", 207.760, 232.785], ["M9", 207.760, 236.785], ["M9", 215.360, 224.785], ["M9", 215.360, 228.785], ["M9", 215.360, 232.785], ["M9", 215.360, 236.785],
  ["M9", 257.760, 24.785], ["M9", 257.760, 28.785], ["M9", 257.760, 32.785], ["M9", 257.760, 36.785], ["M9", 257.760, 40.785], ["M9", 265.360, 24.785], ["M9", 265.360, 28.785], ["M9", 265.360, 32.785], ["M9", 265.360, 36.785], ["M9", 265.360, 40.785],
  ["M9", 257.760, 74.785], ["M9", 257.760, 78.785], ["M9", 257.760, 82.785], ["M9", 257.760, 86.785], ["M9", 257.760, 90.785], ["M9", 265.360, 74.785], ["M9", 265.360, 78.785], ["M9", 265.360, 82.785], ["M9", 265.360, 86.785], ["M9", 265.360, 90.785],
  ["M9", 257.760, 124.785], ["M9", 257.760, 128.785], ["M9", 257.760, 132.785], ["M9", 257.760, 136.785], ["M9", 257.760, 140.785], ["M9", 265.360, 124.785], ["M9", 265.360, 128.785], ["M9", 265.360, 132.785], ["M9", 265.360, 136.785], ["M9", 265.360, 140.785],
  ["M9", 257.760, 174.785], ["M9", 257.760, 178.785], ["M9", 257.760, 182.785], ["M9", 257.760, 186.785], ["M9", 257.760, 190.785], ["M9", 265.360, 174.785], ["M9", 265.360, 178.785], ["M9", 265.360, 182.785], ["M9", 265.360, 186.785], ["M9", 265.360, 190.785],
  ["M9", 257.760, 224.785], ["M9", 257.760, 228.785], ["M9", 257.760, 232.785], ["M9", 257.760, 236.785], ["M9", 265.360, 224.785], ["M9", 265.360, 228.785], ["M9", 265.360, 232.785], ["M9", 265.360, 236.785],
  ["M9", 307.760, 24.785], ["M9", 307.760, 28.785], ["M9", 307.760, 32.785], ["M9", 307.760, 36.785], ["M9", 307.760, 40.785], ["M9", 315.360, 24.785], ["M9", 315.360, 28.785], ["M9", 315.360, 32.785], ["M9", 315.360, 36.785], ["M9", 315.360, 40.785],
  ["M9", 307.760, 74.785], ["M9", 307.760, 78.785], ["M9", 307.760, 82.785], ["M9", 307.760, 86.785], ["M9", 307.760, 90.785], ["M9", 315.360, 74.785], ["M9", 315.360, 78.785], ["M9", 315.360, 82.785], ["M9", 315.360, 86.785], ["M9", 315.360, 90.785],
  ["M9", 307.760, 124.785], ["M9", 307.760, 128.785], ["M9", 307.760, 132.785], ["M9", 307.760, 136.785], ["M9", 307.760, 140.785], ["M9", 315.360, 124.785], ["M9", 315.360, 128.785], ["M9", 315.360, 132.785], ["M9", 315.360, 136.785], ["M9", 315.360, 140.785],
  ["M9", 307.760, 174.785], ["M9", 307.760, 178.785], ["M9", 307.760, 182.785], ["M9", 307.760, 186.785], ["M9", 307.760, 190.785], ["M9", 315.360, 174.785], ["M9", 315.360, 178.785], ["M9", 315.360, 182.785], ["M9", 315.360, 186.785], ["M9", 315.360, 190.785],
  ["M9", 307.760, 224.785], ["M9", 307.760, 228.785], ["M9", 307.760, 232.785], ["M9", 307.760, 236.785], ["M9", 315.360, 224.785], ["M9", 315.360, 228.785], ["M9", 315.360, 232.785], ["M9", 315.360, 236.785],
  ["M9", 357.760, 24.785], ["M9", 357.760, 28.785], ["M9", 357.760, 32.785], ["M9", 357.760, 36.785], ["M9", 357.760, 40.785], ["M9", 365.360, 24.785], ["M9", 365.360, 28.785], ["M9", 365.360, 32.785], ["M9", 365.360, 36.785], ["M9", 365.360, 40.785],
  ["M9", 357.760, 74.785], ["M9", 357.760, 78.785], ["M9", 357.760, 82.785], ["M9", 357.760, 86.785], ["M9", 357.760, 90.785], ["M9", 365.360, 74.785], ["M9", 365.360, 78.785], ["M9", 365.360, 82.785], ["M9", 365.360, 86.785], ["M9", 365.360, 90.785],
  ["M9", 357.760, 124.785], ["M9", 357.760, 128.785], ["M9", 357.760, 132.785], ["M9", 357.760, 136.785], ["M9", 357.760, 140.785], ["M9", 365.360, 124.785], ["M9", 365.360, 128.785], ["M9", 365.360, 132.785], ["M9", 365.360, 136.785], ["M9", 365.360, 140.785],
  ["M9", 357.760, 174.785], ["M9", 357.760, 178.785], ["M9", 357.760, 182.785], ["M9", 357.760, 186.785], ["M9", 357.760, 190.785], ["M9", 365.360, 174.785], ["M9", 365.360, 178.785], ["M9", 365.360, 182.785], ["M9", 365.360, 186.785], ["M9", 365.360, 190.785],
  ["M9", 407.760, 24.785], ["M9", 407.760, 28.785], ["M9", 407.760, 32.785], ["M9", 407.760, 36.785], ["M9", 407.760, 40.785], ["M9", 415.360, 24.785], ["M9", 415.360, 28.785], ["M9", 415.360, 32.785], ["M9", 415.360, 36.785], ["M9", 415.360, 40.785],
  ["M9", 407.760, 74.785], ["M9", 407.760, 78.785], ["M9", 407.760, 82.785], ["M9", 407.760, 86.785], ["M9", 407.760, 90.785], ["M9", 415.360, 74.785], ["M9", 415.360, 78.785], ["M9", 415.360, 82.785], ["M9", 415.360, 86.785], ["M9", 415.360, 90.785],
  ["M9", 407.760, 124.785], ["M9", 407.760, 128.785], ["M9", 407.760, 132.785], ["M9", 407.760, 136.785], ["M9", 407.760, 140.785], ["M9", 415.360, 124.785], ["M9", 415.360, 128.785], ["M9", 415.360, 132.785], ["M9", 415.360, 136.785], ["M9", 415.360, 140.785],
  ["M9", 407.760, 174.785], ["M9", 407.760, 178.785], ["M9", 407.760, 182.785], ["M9", 407.760, 186.785], ["M9", 407.760, 190.785], ["M9", 415.360, 174.785], ["M9", 415.360, 178.785], ["M9", 415.360, 182.785], ["M9", 415.360, 186.785], ["M9", 415.360, 190.785],
  ["M9", 411.560, 224.785], ["M9", 411.560, 228.785], ["M9", 411.560, 232.785], ["M9", 411.560, 236.785], ["M9", 419.160, 224.785], ["M9", 419.160, 228.785], ["M9", 419.160, 232.785], ["M9", 419.160, 236.785],
  ["M9", 457.760, 24.785], ["M9", 457.760, 28.785], ["M9", 457.760, 32.785], ["M9", 457.760, 36.785], ["M9", 457.760, 40.785], ["M9", 465.360, 24.785], ["M9", 465.360, 28.785], ["M9", 465.360, 32.785], ["M9", 465.360, 36.785], ["M9", 465.360, 40.785],
  ["M9", 457.760, 74.785], ["M9", 457.760, 78.785], ["M9", 457.760, 82.785], ["M9", 457.760, 86.785], ["M9", 457.760, 90.785], ["M9", 465.360, 74.785], ["M9", 465.360, 78.785], ["M9", 465.360, 82.785], ["M9", 465.360, 86.785], ["M9", 465.360, 90.785],
  ["M9", 457.760, 124.785], ["M9", 457.760, 128.785], ["M9", 457.760, 132.785], ["M9", 457.760, 136.785], ["M9", 457.760, 140.785], ["M9", 465.360, 124.785], ["M9", 465.360, 128.785], ["M9", 465.360, 132.785], ["M9", 465.360, 136.785], ["M9", 465.360, 140.785],
  ["M9", 457.760, 174.785], ["M9", 457.760, 178.785], ["M9", 457.760, 182.785], ["M9", 457.760, 186.785], ["M9", 457.760, 190.785], ["M9", 465.360, 174.785], ["M9", 465.360, 178.785], ["M9", 465.360, 182.785], ["M9", 465.360, 186.785], ["M9", 465.360, 190.785],
  ["M9", 457.760, 224.785], ["M9", 457.760, 228.785], ["M9", 457.760, 232.785], ["M9", 457.760, 236.785], ["M9", 465.360, 224.785], ["M9", 465.360, 228.785], ["M9", 465.360, 232.785], ["M9", 465.360, 236.785],
  ["M9", 507.760, 24.785], ["M9", 507.760, 28.785], ["M9", 507.760, 32.785], ["M9", 507.760, 36.785], ["M9", 507.760, 40.785], ["M9", 515.360, 24.785], ["M9", 515.360, 28.785], ["M9", 515.360, 32.785], ["M9", 515.360, 36.785], ["M9", 515.360, 40.785],
  ["M9", 507.760, 74.785], ["M9", 507.760, 78.785], ["M9", 507.760, 82.785], ["M9", 507.760, 86.785], ["M9", 507.760, 90.785], ["M9", 515.360, 74.785], ["M9", 515.360, 78.785], ["M9", 515.360, 82.785], ["M9", 515.360, 86.785], ["M9", 515.360, 90.785],
  ["M9", 507.760, 124.785], ["M9", 507.760, 128.785], ["M9", 507.760, 132.785], ["M9", 507.760, 136.785], ["M9", 507.760, 140.785], ["M9", 515.360, 124.785], ["M9", 515.360, 128.785], ["M9", 515.360, 132.785], ["M9", 515.360, 136.785], ["M9", 515.360, 140.785],
  ["M9", 507.760, 174.785], ["M9", 507.760, 178.785], ["M9", 507.760, 182.785], ["M9", 507.760, 186.785], ["M9", 507.760, 190.785], ["M9", 515.360, 174.785], ["M9", 515.360, 178.785], ["M9", 515.360, 182.785], ["M9", 515.360, 186.785], ["M9", 515.360, 190.785],
  ["M9", 507.760, 224.785], ["M9", 507.760, 228.785], ["M9", 507.760, 232.785], ["M9", 507.760, 236.785], ["M9", 515.360, 224.785], ["M9", 515.360, 228.785], ["M9", 515.360, 232.785], ["M9", 515.360, 236.785],
  ["M9", 557.760, 24.785], ["M9", 557.760, 28.785], ["M9", 557.760, 32.785], ["M9", 557.760, 36.785], ["M9", 557.760, 40.785], ["M9", 565.360, 24.785], ["M9", 565.360, 28.785], ["M9", 565.360, 32.785], ["M9", 565.360, 36.785], ["M9", 565.360, 40.785],
  ["M9", 557.760, 74.785], ["M9", 557.760, 78.785], ["M9", 557.760, 82.785], ["M9", 557.760, 86.785], ["M9", 557.760, 90.785], ["M9", 565.360, 74.785], ["M9", 565.360, 78.785], ["M9", 565.360, 82.785], ["M9", 565.360, 86.785], ["M9", 565.360, 90.785],
  ["M9", 557.760, 124.785], ["M9", 557.760, 128.785], ["M9", 557.760, 132.785], ["M9", 557.760, 136.785], ["M9", 557.760, 140.785], ["M9", 565.360, 124.785], ["M9", 565.360, 128.785], ["M9", 565.360, 132.785], ["M9", 565.360, 136.785], ["M9", 565.360, 140.785],
  ["M9", 557.760, 174.785], ["M9", 557.760, 178.785], ["M9", 557.760, 182.785], ["M9", 557.760, 186.785], ["M9", 557.760, 190.785], ["M9", 565.360, 174.785], ["M9", 565.360, 178.785], ["M9", 565.360, 182.785], ["M9", 565.360, 186.785], ["M9", 565.360, 190.785],
  ["M9", 557.760, 224.785], ["M9", 557.760, 228.785], ["M9", 557.760, 232.785], ["M9", 557.760, 236.785], ["M9", 565.360, 224.785], ["M9", 565.360, 228.785], ["M9", 565.360, 232.785], ["M9", 565.360, 236.785],
]

# Coverage exclusions
[[coverage.exclude]]
module = "sched_refresh"
text = ["default: begin"]
reason = "The refresh sequencer has 7 phases in 3 bits and the PHY handshake 3 states in 2 bits. Nothing assigns the spare codes, so neither default arm can be reached."

[[coverage.exclude]]
module = "sched_refresh"
text = ["if ({4'd0, t_rl} > reset_wait)"]
reason = "The post-reset wait is loaded once, as the partition leaves reset, when the top's shadow holds its defaults (tRL 63 below tRFC 431)."

[[coverage.exclude]]
module = "config_shadow"
text = ["if (apply_request) begin"]
reason = "The apply request is a register on s_axi_aclk and stays high for two clk cycles, so SETTLE, one cycle after IDLE saw it, always finds it high."
