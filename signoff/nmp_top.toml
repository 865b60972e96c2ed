# The engine's top level with its four partitions
include = "signoff/nmp_top.limits.toml"
design = "designs/nmp_top.json"
patience = 3

# s_axi_aclk is the core clock divided by two, with a fixed phase
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/nmp_top/synth/nmp_top.v"
def = "build/nmp_top/6_final.def"
gds = "build/nmp_top/orfs/results/asap7/nmp_top/base/6_final.gds"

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
lef = "build/nmp_rank/views/nmp_rank.lef"
gds = "build/nmp_rank/orfs/results/asap7/nmp_rank/base/6_final.gds"
lib = { slow = "build/nmp_rank/views/nmp_rank_WC.lib", typical = "build/nmp_rank/views/nmp_rank_TC.lib", fast = "build/nmp_rank/views/nmp_rank_BC.lib" }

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

# Supply bumps, written by scripts/bump_sources.py from the floorplan log and DEF
# (58 VDD and 54 VSS bumps, each a 16 um pad on an M9 strap)
[power.sources]
VDD = [
  ["M9", 38.460, 1.785], ["M9", 38.460, 3.785], ["M9", 38.460, 5.785], ["M9", 38.460, 7.785], ["M9", 38.460, 9.785], ["M9", 38.460, 11.785], ["M9", 38.460, 13.785], ["M9", 38.460, 15.785],
  ["M9", 38.460, 49.785], ["M9", 38.460, 51.785], ["M9", 38.460, 53.785], ["M9", 38.460, 55.785], ["M9", 38.460, 57.785], ["M9", 38.460, 59.785], ["M9", 38.460, 61.785], ["M9", 38.460, 63.785], ["M9", 38.460, 65.785],
  ["M9", 38.460, 99.785], ["M9", 38.460, 101.785], ["M9", 38.460, 103.785], ["M9", 38.460, 105.785], ["M9", 38.460, 107.785], ["M9", 38.460, 109.785], ["M9", 38.460, 111.785], ["M9", 38.460, 113.785], ["M9", 38.460, 115.785],
  ["M9", 38.460, 149.785], ["M9", 38.460, 151.785], ["M9", 38.460, 153.785], ["M9", 38.460, 155.785], ["M9", 38.460, 157.785], ["M9", 38.460, 159.785], ["M9", 38.460, 161.785], ["M9", 38.460, 163.785], ["M9", 38.460, 165.785],
  ["M9", 38.460, 199.785], ["M9", 38.460, 201.785], ["M9", 38.460, 203.785], ["M9", 38.460, 205.785], ["M9", 38.460, 207.785], ["M9", 38.460, 209.785], ["M9", 38.460, 211.785], ["M9", 38.460, 213.785], ["M9", 38.460, 215.785],
  ["M9", 88.460, 1.785], ["M9", 88.460, 3.785], ["M9", 88.460, 5.785], ["M9", 88.460, 7.785], ["M9", 88.460, 9.785], ["M9", 88.460, 11.785], ["M9", 88.460, 13.785], ["M9", 88.460, 15.785],
  ["M9", 88.460, 49.785], ["M9", 88.460, 51.785], ["M9", 88.460, 53.785], ["M9", 88.460, 55.785], ["M9", 88.460, 57.785], ["M9", 88.460, 59.785], ["M9", 88.460, 61.785], ["M9", 88.460, 63.785], ["M9", 88.460, 65.785],
  ["M9", 88.460, 99.785], ["M9", 88.460, 101.785], ["M9", 88.460, 103.785], ["M9", 88.460, 105.785], ["M9", 88.460, 107.785], ["M9", 88.460, 109.785], ["M9", 88.460, 111.785], ["M9", 88.460, 113.785], ["M9", 88.460, 115.785],
  ["M9", 88.460, 149.785], ["M9", 88.460, 151.785], ["M9", 88.460, 153.785], ["M9", 88.460, 155.785], ["M9", 88.460, 157.785], ["M9", 88.460, 159.785], ["M9", 88.460, 161.785], ["M9", 88.460, 163.785], ["M9", 88.460, 165.785],
  ["M9", 88.460, 199.785], ["M9", 88.460, 201.785], ["M9", 88.460, 203.785], ["M9", 88.460, 205.785], ["M9", 88.460, 207.785], ["M9", 88.460, 209.785], ["M9", 88.460, 211.785], ["M9", 88.460, 213.785], ["M9", 88.460, 215.785],
  ["M9", 138.460, 1.785], ["M9", 138.460, 3.785], ["M9", 138.460, 5.785], ["M9", 138.460, 7.785], ["M9", 138.460, 9.785], ["M9", 138.460, 11.785], ["M9", 138.460, 13.785], ["M9", 138.460, 15.785],
  ["M9", 138.460, 49.785], ["M9", 138.460, 51.785], ["M9", 138.460, 53.785], ["M9", 138.460, 55.785], ["M9", 138.460, 57.785], ["M9", 138.460, 59.785], ["M9", 138.460, 61.785], ["M9", 138.460, 63.785], ["M9", 138.460, 65.785],
  ["M9", 138.460, 99.785], ["M9", 138.460, 101.785], ["M9", 138.460, 103.785], ["M9", 138.460, 105.785], ["M9", 138.460, 107.785], ["M9", 138.460, 109.785], ["M9", 138.460, 111.785], ["M9", 138.460, 113.785], ["M9", 138.460, 115.785],
  ["M9", 138.460, 149.785], ["M9", 138.460, 151.785], ["M9", 138.460, 153.785], ["M9", 138.460, 155.785], ["M9", 138.460, 157.785], ["M9", 138.460, 159.785], ["M9", 138.460, 161.785], ["M9", 138.460, 163.785], ["M9", 138.460, 165.785],
  ["M9", 138.460, 199.785], ["M9", 138.460, 201.785], ["M9", 138.460, 203.785], ["M9", 138.460, 205.785], ["M9", 138.460, 207.785], ["M9", 138.460, 209.785], ["M9", 138.460, 211.785], ["M9", 138.460, 213.785], ["M9", 138.460, 215.785],
  ["M9", 188.460, 1.785], ["M9", 188.460, 3.785], ["M9", 188.460, 5.785], ["M9", 188.460, 7.785], ["M9", 188.460, 9.785], ["M9", 188.460, 11.785], ["M9", 188.460, 13.785], ["M9", 188.460, 15.785],
  ["M9", 188.460, 49.785], ["M9", 188.460, 51.785], ["M9", 188.460, 53.785], ["M9", 188.460, 55.785], ["M9", 188.460, 57.785], ["M9", 188.460, 59.785], ["M9", 188.460, 61.785], ["M9", 188.460, 63.785], ["M9", 188.460, 65.785],
  ["M9", 188.460, 99.785], ["M9", 188.460, 101.785], ["M9", 188.460, 103.785], ["M9", 188.460, 105.785], ["M9", 188.460, 107.785], ["M9", 188.460, 109.785], ["M9", 188.460, 111.785], ["M9", 188.460, 113.785], ["M9", 188.460, 115.785],
  ["M9", 188.460, 149.785], ["M9", 188.460, 151.785], ["M9", 188.460, 153.785], ["M9", 188.460, 155.785], ["M9", 188.460, 157.785], ["M9", 188.460, 159.785], ["M9", 188.460, 161.785], ["M9", 188.460, 163.785], ["M9", 188.460, 165.785],
  ["M9", 188.460, 199.785], ["M9", 188.460, 201.785], ["M9", 188.460, 203.785], ["M9", 188.460, 205.785], ["M9", 188.460, 207.785], ["M9", 188.460, 209.785], ["M9", 188.460, 211.785], ["M9", 188.460, 213.785], ["M9", 188.460, 215.785],
  ["M9", 238.460, 1.785], ["M9", 238.460, 3.785], ["M9", 238.460, 5.785], ["M9", 238.460, 7.785], ["M9", 238.460, 9.785], ["M9", 238.460, 11.785], ["M9", 238.460, 13.785], ["M9", 238.460, 15.785],
  ["M9", 238.460, 49.785], ["M9", 238.460, 51.785], ["M9", 238.460, 53.785], ["M9", 238.460, 55.785], ["M9", 238.460, 57.785], ["M9", 238.460, 59.785], ["M9", 238.460, 61.785], ["M9", 238.460, 63.785], ["M9", 238.460, 65.785],
  ["M9", 238.460, 99.785], ["M9", 238.460, 101.785], ["M9", 238.460, 103.785], ["M9", 238.460, 105.785], ["M9", 238.460, 107.785], ["M9", 238.460, 109.785], ["M9", 238.460, 111.785], ["M9", 238.460, 113.785], ["M9", 238.460, 115.785],
  ["M9", 238.460, 149.785], ["M9", 238.460, 151.785], ["M9", 238.460, 153.785], ["M9", 238.460, 155.785], ["M9", 238.460, 157.785], ["M9", 238.460, 159.785], ["M9", 238.460, 161.785], ["M9", 238.460, 163.785], ["M9", 238.460, 165.785],
  ["M9", 238.460, 199.785], ["M9", 238.460, 201.785], ["M9", 238.460, 203.785], ["M9", 238.460, 205.785], ["M9", 238.460, 207.785], ["M9", 238.460, 209.785], ["M9", 238.460, 211.785], ["M9", 238.460, 213.785], ["M9", 238.460, 215.785],
  ["M9", 288.460, 1.785], ["M9", 288.460, 3.785], ["M9", 288.460, 5.785], ["M9", 288.460, 7.785], ["M9", 288.460, 9.785], ["M9", 288.460, 11.785], ["M9", 288.460, 13.785], ["M9", 288.460, 15.785],
  ["M9", 288.460, 49.785], ["M9", 288.460, 51.785], ["M9", 288.460, 53.785], ["M9", 288.460, 55.785], ["M9", 288.460, 57.785], ["M9", 288.460, 59.785], ["M9", 288.460, 61.785], ["M9", 288.460, 63.785], ["M9", 288.460, 65.785],
  ["M9", 288.460, 99.785], ["M9", 288.460, 101.785], ["M9", 288.460, 103.785], ["M9", 288.460, 105.785], ["M9", 288.460, 107.785], ["M9", 288.460, 109.785], ["M9", 288.460, 111.785], ["M9", 288.460, 113.785], ["M9", 288.460, 115.785],
  ["M9", 288.460, 149.785], ["M9", 288.460, 151.785], ["M9", 288.460, 153.785], ["M9", 288.460, 155.785], ["M9", 288.460, 157.785], ["M9", 288.460, 159.785], ["M9", 288.460, 161.785], ["M9", 288.460, 163.785], ["M9", 288.460, 165.785],
  ["M9", 288.460, 199.785], ["M9", 288.460, 201.785], ["M9", 288.460, 203.785], ["M9", 288.460, 205.785], ["M9", 288.460, 207.785], ["M9", 288.460, 209.785], ["M9", 288.460, 211.785], ["M9", 288.460, 213.785], ["M9", 288.460, 215.785],
  ["M9", 338.460, 1.785], ["M9", 338.460, 3.785], ["M9", 338.460, 5.785], ["M9", 338.460, 7.785], ["M9", 338.460, 9.785], ["M9", 338.460, 11.785], ["M9", 338.460, 13.785], ["M9", 338.460, 15.785],
  ["M9", 338.460, 49.785], ["M9", 338.460, 51.785], ["M9", 338.460, 53.785], ["M9", 338.460, 55.785], ["M9", 338.460, 57.785], ["M9", 338.460, 59.785], ["M9", 338.460, 61.785], ["M9", 338.460, 63.785], ["M9", 338.460, 65.785],
  ["M9", 338.460, 99.785], ["M9", 338.460, 101.785], ["M9", 338.460, 103.785], ["M9", 338.460, 105.785], ["M9", 338.460, 107.785], ["M9", 338.460, 109.785], ["M9", 338.460, 111.785], ["M9", 338.460, 113.785], ["M9", 338.460, 115.785],
  ["M9", 338.460, 149.785], ["M9", 338.460, 151.785], ["M9", 338.460, 153.785], ["M9", 338.460, 155.785], ["M9", 338.460, 157.785], ["M9", 338.460, 159.785], ["M9", 338.460, 161.785], ["M9", 338.460, 163.785], ["M9", 338.460, 165.785],
  ["M9", 388.460, 1.785], ["M9", 388.460, 3.785], ["M9", 388.460, 5.785], ["M9", 388.460, 7.785], ["M9", 388.460, 9.785], ["M9", 388.460, 11.785], ["M9", 388.460, 13.785], ["M9", 388.460, 15.785],
  ["M9", 388.460, 49.785], ["M9", 388.460, 51.785], ["M9", 388.460, 53.785], ["M9", 388.460, 55.785], ["M9", 388.460, 57.785], ["M9", 388.460, 59.785], ["M9", 388.460, 61.785], ["M9", 388.460, 63.785], ["M9", 388.460, 65.785],
  ["M9", 388.460, 99.785], ["M9", 388.460, 101.785], ["M9", 388.460, 103.785], ["M9", 388.460, 105.785], ["M9", 388.460, 107.785], ["M9", 388.460, 109.785], ["M9", 388.460, 111.785], ["M9", 388.460, 113.785], ["M9", 388.460, 115.785],
  ["M9", 388.460, 149.785], ["M9", 388.460, 151.785], ["M9", 388.460, 153.785], ["M9", 388.460, 155.785], ["M9", 388.460, 157.785], ["M9", 388.460, 159.785], ["M9", 388.460, 161.785], ["M9", 388.460, 163.785], ["M9", 388.460, 165.785],
  ["M9", 438.460, 1.785], ["M9", 438.460, 3.785], ["M9", 438.460, 5.785], ["M9", 438.460, 7.785], ["M9", 438.460, 9.785], ["M9", 438.460, 11.785], ["M9", 438.460, 13.785], ["M9", 438.460, 15.785],
  ["M9", 438.460, 49.785], ["M9", 438.460, 51.785], ["M9", 438.460, 53.785], ["M9", 438.460, 55.785], ["M9", 438.460, 57.785], ["M9", 438.460, 59.785], ["M9", 438.460, 61.785], ["M9", 438.460, 63.785], ["M9", 438.460, 65.785],
  ["M9", 438.460, 99.785], ["M9", 438.460, 101.785], ["M9", 438.460, 103.785], ["M9", 438.460, 105.785], ["M9", 438.460, 107.785], ["M9", 438.460, 109.785], ["M9", 438.460, 111.785], ["M9", 438.460, 113.785], ["M9", 438.460, 115.785],
  ["M9", 438.460, 149.785], ["M9", 438.460, 151.785], ["M9", 438.460, 153.785], ["M9", 438.460, 155.785], ["M9", 438.460, 157.785], ["M9", 438.460, 159.785], ["M9", 438.460, 161.785], ["M9", 438.460, 163.785], ["M9", 438.460, 165.785],
  ["M9", 438.460, 199.785], ["M9", 438.460, 201.785], ["M9", 438.460, 203.785], ["M9", 438.460, 205.785], ["M9", 438.460, 207.785], ["M9", 438.460, 209.785], ["M9", 438.460, 211.785], ["M9", 438.460, 213.785], ["M9", 438.460, 215.785],
  ["M9", 488.460, 1.785], ["M9", 488.460, 3.785], ["M9", 488.460, 5.785], ["M9", 488.460, 7.785], ["M9", 488.460, 9.785], ["M9", 488.460, 11.785], ["M9", 488.460, 13.785], ["M9", 488.460, 15.785],
  ["M9", 488.460, 49.785], ["M9", 488.460, 51.785], ["M9", 488.460, 53.785], ["M9", 488.460, 55.785], ["M9", 488.460, 57.785], ["M9", 488.460, 59.785], ["M9", 488.460, 61.785], ["M9", 488.460, 63.785], ["M9", 488.460, 65.785],
  ["M9", 488.460, 99.785], ["M9", 488.460, 101.785], ["M9", 488.460, 103.785], ["M9", 488.460, 105.785], ["M9", 488.460, 107.785], ["M9", 488.460, 109.785], ["M9", 488.460, 111.785], ["M9", 488.460, 113.785], ["M9", 488.460, 115.785],
  ["M9", 488.460, 149.785], ["M9", 488.460, 151.785], ["M9", 488.460, 153.785], ["M9", 488.460, 155.785], ["M9", 488.460, 157.785], ["M9", 488.460, 159.785], ["M9", 488.460, 161.785], ["M9", 488.460, 163.785], ["M9", 488.460, 165.785],
  ["M9", 488.460, 199.785], ["M9", 488.460, 201.785], ["M9", 488.460, 203.785], ["M9", 488.460, 205.785], ["M9", 488.460, 207.785], ["M9", 488.460, 209.785], ["M9", 488.460, 211.785], ["M9", 488.460, 213.785], ["M9", 488.460, 215.785],
  ["M9", 538.460, 1.785], ["M9", 538.460, 3.785], ["M9", 538.460, 5.785], ["M9", 538.460, 7.785], ["M9", 538.460, 9.785], ["M9", 538.460, 11.785], ["M9", 538.460, 13.785], ["M9", 538.460, 15.785],
  ["M9", 538.460, 49.785], ["M9", 538.460, 51.785], ["M9", 538.460, 53.785], ["M9", 538.460, 55.785], ["M9", 538.460, 57.785], ["M9", 538.460, 59.785], ["M9", 538.460, 61.785], ["M9", 538.460, 63.785], ["M9", 538.460, 65.785],
  ["M9", 538.460, 99.785], ["M9", 538.460, 101.785], ["M9", 538.460, 103.785], ["M9", 538.460, 105.785], ["M9", 538.460, 107.785], ["M9", 538.460, 109.785], ["M9", 538.460, 111.785], ["M9", 538.460, 113.785], ["M9", 538.460, 115.785],
  ["M9", 538.460, 149.785], ["M9", 538.460, 151.785], ["M9", 538.460, 153.785], ["M9", 538.460, 155.785], ["M9", 538.460, 157.785], ["M9", 538.460, 159.785], ["M9", 538.460, 161.785], ["M9", 538.460, 163.785], ["M9", 538.460, 165.785],
  ["M9", 538.460, 199.785], ["M9", 538.460, 201.785], ["M9", 538.460, 203.785], ["M9", 538.460, 205.785], ["M9", 538.460, 207.785], ["M9", 538.460, 209.785], ["M9", 538.460, 211.785], ["M9", 538.460, 213.785], ["M9", 538.460, 215.785],
  ["M9", 588.460, 1.785], ["M9", 588.460, 3.785], ["M9", 588.460, 5.785], ["M9", 588.460, 7.785], ["M9", 588.460, 9.785], ["M9", 588.460, 11.785], ["M9", 588.460, 13.785], ["M9", 588.460, 15.785],
  ["M9", 588.460, 49.785], ["M9", 588.460, 51.785], ["M9", 588.460, 53.785], ["M9", 588.460, 55.785], ["M9", 588.460, 57.785], ["M9", 588.460, 59.785], ["M9", 588.460, 61.785], ["M9", 588.460, 63.785], ["M9", 588.460, 65.785],
  ["M9", 588.460, 99.785], ["M9", 588.460, 101.785], ["M9", 588.460, 103.785], ["M9", 588.460, 105.785], ["M9", 588.460, 107.785], ["M9", 588.460, 109.785], ["M9", 588.460, 111.785], ["M9", 588.460, 113.785], ["M9", 588.460, 115.785],
  ["M9", 588.460, 149.785], ["M9", 588.460, 151.785], ["M9", 588.460, 153.785], ["M9", 588.460, 155.785], ["M9", 588.460, 157.785], ["M9", 588.460, 159.785], ["M9", 588.460, 161.785], ["M9", 588.460, 163.785], ["M9", 588.460, 165.785],
  ["M9", 588.460, 199.785], ["M9", 588.460, 201.785], ["M9", 588.460, 203.785], ["M9", 588.460, 205.785], ["M9", 588.460, 207.785], ["M9", 588.460, 209.785], ["M9", 588.460, 211.785], ["M9", 588.460, 213.785], ["M9", 588.460, 215.785],
]
VSS = [
  ["M9", 63.460, 24.785], ["M9", 63.460, 26.785], ["M9", 63.460, 28.785], ["M9", 63.460, 30.785], ["M9", 63.460, 32.785], ["M9", 63.460, 34.785], ["M9", 63.460, 36.785], ["M9", 63.460, 38.785], ["M9", 63.460, 40.785],
  ["M9", 63.460, 74.785], ["M9", 63.460, 76.785], ["M9", 63.460, 78.785], ["M9", 63.460, 80.785], ["M9", 63.460, 82.785], ["M9", 63.460, 84.785], ["M9", 63.460, 86.785], ["M9", 63.460, 88.785], ["M9", 63.460, 90.785],
  ["M9", 63.460, 124.785], ["M9", 63.460, 126.785], ["M9", 63.460, 128.785], ["M9", 63.460, 130.785], ["M9", 63.460, 132.785], ["M9", 63.460, 134.785], ["M9", 63.460, 136.785], ["M9", 63.460, 138.785], ["M9", 63.460, 140.785],
  ["M9", 63.460, 174.785], ["M9", 63.460, 176.785], ["M9", 63.460, 178.785], ["M9", 63.460, 180.785], ["M9", 63.460, 182.785], ["M9", 63.460, 184.785], ["M9", 63.460, 186.785], ["M9", 63.460, 188.785], ["M9", 63.460, 190.785],
  ["M9", 63.460, 224.785], ["M9", 63.460, 226.785], ["M9", 63.460, 228.785], ["M9", 63.460, 230.785], ["M9", 63.460, 232.785], ["M9", 63.460, 234.785], ["M9", 63.460, 236.785], ["M9", 63.460, 238.785],
  ["M9", 113.460, 24.785], ["M9", 113.460, 26.785], ["M9", 113.460, 28.785], ["M9", 113.460, 30.785], ["M9", 113.460, 32.785], ["M9", 113.460, 34.785], ["M9", 113.460, 36.785], ["M9", 113.460, 38.785], ["M9", 113.460, 40.785],
  ["M9", 113.460, 74.785], ["M9", 113.460, 76.785], ["M9", 113.460, 78.785], ["M9", 113.460, 80.785], ["M9", 113.460, 82.785], ["M9", 113.460, 84.785], ["M9", 113.460, 86.785], ["M9", 113.460, 88.785], ["M9", 113.460, 90.785],
  ["M9", 113.460, 124.785], ["M9", 113.460, 126.785], ["M9", 113.460, 128.785], ["M9", 113.460, 130.785], ["M9", 113.460, 132.785], ["M9", 113.460, 134.785], ["M9", 113.460, 136.785], ["M9", 113.460, 138.785], ["M9", 113.460, 140.785],
  ["M9", 113.460, 174.785], ["M9", 113.460, 176.785], ["M9", 113.460, 178.785], ["M9", 113.460, 180.785], ["M9", 113.460, 182.785], ["M9", 113.460, 184.785], ["M9", 113.460, 186.785], ["M9", 113.460, 188.785], ["M9", 113.460, 190.785],
  ["M9", 113.460, 224.785], ["M9", 113.460, 226.785], ["M9", 113.460, 228.785], ["M9", 113.460, 230.785], ["M9", 113.460, 232.785], ["M9", 113.460, 234.785], ["M9", 113.460, 236.785], ["M9", 113.460, 238.785],
  ["M9", 163.460, 24.785], ["M9", 163.460, 26.785], ["M9", 163.460, 28.785], ["M9", 163.460, 30.785], ["M9", 163.460, 32.785], ["M9", 163.460, 34.785], ["M9", 163.460, 36.785], ["M9", 163.460, 38.785], ["M9", 163.460, 40.785],
  ["M9", 163.460, 74.785], ["M9", 163.460, 76.785], ["M9", 163.460, 78.785], ["M9", 163.460, 80.785], ["M9", 163.460, 82.785], ["M9", 163.460, 84.785], ["M9", 163.460, 86.785], ["M9", 163.460, 88.785], ["M9", 163.460, 90.785],
  ["M9", 163.460, 124.785], ["M9", 163.460, 126.785], ["M9", 163.460, 128.785], ["M9", 163.460, 130.785], ["M9", 163.460, 132.785], ["M9", 163.460, 134.785], ["M9", 163.460, 136.785], ["M9", 163.460, 138.785], ["M9", 163.460, 140.785],
  ["M9", 163.460, 174.785], ["M9", 163.460, 176.785], ["M9", 163.460, 178.785], ["M9", 163.460, 180.785], ["M9", 163.460, 182.785], ["M9", 163.460, 184.785], ["M9", 163.460, 186.785], ["M9", 163.460, 188.785], ["M9", 163.460, 190.785],
  ["M9", 163.460, 224.785], ["M9", 163.460, 226.785], ["M9", 163.460, 228.785], ["M9", 163.460, 230.785], ["M9", 163.460, 232.785], ["M9", 163.460, 234.785], ["M9", 163.460, 236.785], ["M9", 163.460, 238.785],
  ["M9", 213.460, 24.785], ["M9", 213.460, 26.785], ["M9", 213.460, 28.785], ["M9", 213.460, 30.785], ["M9", 213.460, 32.785], ["M9", 213.460, 34.785], ["M9", 213.460, 36.785], ["M9", 213.460, 38.785], ["M9", 213.460, 40.785],
  ["M9", 213.460, 74.785], ["M9", 213.460, 76.785], ["M9", 213.460, 78.785], ["M9", 213.460, 80.785], ["M9", 213.460, 82.785], ["M9", 213.460, 84.785], ["M9", 213.460, 86.785], ["M9", 213.460, 88.785], ["M9", 213.460, 90.785],
  ["M9", 213.460, 124.785], ["M9", 213.460, 126.785], ["M9", 213.460, 128.785], ["M9", 213.460, 130.785], ["M9", 213.460, 132.785], ["M9", 213.460, 134.785], ["M9", 213.460, 136.785], ["M9", 213.460, 138.785], ["M9", 213.460, 140.785],
  ["M9", 213.460, 174.785], ["M9", 213.460, 176.785], ["M9", 213.460, 178.785], ["M9", 213.460, 180.785], ["M9", 213.460, 182.785], ["M9", 213.460, 184.785], ["M9", 213.460, 186.785], ["M9", 213.460, 188.785], ["M9", 213.460, 190.785],
  ["M9", 213.460, 224.785], ["M9", 213.460, 226.785], ["M9", 213.460, 228.785], ["M9", 213.460, 230.785], ["M9", 213.460, 232.785], ["M9", 213.460, 234.785], ["M9", 213.460, 236.785], ["M9", 213.460, 238.785],
  ["M9", 263.460, 24.785], ["M9", 263.460, 26.785], ["M9", 263.460, 28.785], ["M9", 263.460, 30.785], ["M9", 263.460, 32.785], ["M9", 263.460, 34.785], ["M9", 263.460, 36.785], ["M9", 263.460, 38.785], ["M9", 263.460, 40.785],
  ["M9", 263.460, 74.785], ["M9", 263.460, 76.785], ["M9", 263.460, 78.785], ["M9", 263.460, 80.785], ["M9", 263.460, 82.785], ["M9", 263.460, 84.785], ["M9", 263.460, 86.785], ["M9", 263.460, 88.785], ["M9", 263.460, 90.785],
  ["M9", 263.460, 124.785], ["M9", 263.460, 126.785], ["M9", 263.460, 128.785], ["M9", 263.460, 130.785], ["M9", 263.460, 132.785], ["M9", 263.460, 134.785], ["M9", 263.460, 136.785], ["M9", 263.460, 138.785], ["M9", 263.460, 140.785],
  ["M9", 263.460, 174.785], ["M9", 263.460, 176.785], ["M9", 263.460, 178.785], ["M9", 263.460, 180.785], ["M9", 263.460, 182.785], ["M9", 263.460, 184.785], ["M9", 263.460, 186.785], ["M9", 263.460, 188.785], ["M9", 263.460, 190.785],
  ["M9", 263.460, 224.785], ["M9", 263.460, 226.785], ["M9", 263.460, 228.785], ["M9", 263.460, 230.785], ["M9", 263.460, 232.785], ["M9", 263.460, 234.785], ["M9", 263.460, 236.785], ["M9", 263.460, 238.785],
  ["M9", 313.460, 24.785], ["M9", 313.460, 26.785], ["M9", 313.460, 28.785], ["M9", 313.460, 30.785], ["M9", 313.460, 32.785], ["M9", 313.460, 34.785], ["M9", 313.460, 36.785], ["M9", 313.460, 38.785], ["M9", 313.460, 40.785],
  ["M9", 313.460, 74.785], ["M9", 313.460, 76.785], ["M9", 313.460, 78.785], ["M9", 313.460, 80.785], ["M9", 313.460, 82.785], ["M9", 313.460, 84.785], ["M9", 313.460, 86.785], ["M9", 313.460, 88.785], ["M9", 313.460, 90.785],
  ["M9", 313.460, 124.785], ["M9", 313.460, 126.785], ["M9", 313.460, 128.785], ["M9", 313.460, 130.785], ["M9", 313.460, 132.785], ["M9", 313.460, 134.785], ["M9", 313.460, 136.785], ["M9", 313.460, 138.785], ["M9", 313.460, 140.785],
  ["M9", 313.460, 174.785], ["M9", 313.460, 176.785], ["M9", 313.460, 178.785], ["M9", 313.460, 180.785], ["M9", 313.460, 182.785], ["M9", 313.460, 184.785], ["M9", 313.460, 186.785], ["M9", 313.460, 188.785], ["M9", 313.460, 190.785],
  ["M9", 313.460, 224.785], ["M9", 313.460, 226.785], ["M9", 313.460, 228.785], ["M9", 313.460, 230.785], ["M9", 313.460, 232.785], ["M9", 313.460, 234.785], ["M9", 313.460, 236.785], ["M9", 313.460, 238.785],
  ["M9", 363.460, 24.785], ["M9", 363.460, 26.785], ["M9", 363.460, 28.785], ["M9", 363.460, 30.785], ["M9", 363.460, 32.785], ["M9", 363.460, 34.785], ["M9", 363.460, 36.785], ["M9", 363.460, 38.785], ["M9", 363.460, 40.785],
  ["M9", 363.460, 74.785], ["M9", 363.460, 76.785], ["M9", 363.460, 78.785], ["M9", 363.460, 80.785], ["M9", 363.460, 82.785], ["M9", 363.460, 84.785], ["M9", 363.460, 86.785], ["M9", 363.460, 88.785], ["M9", 363.460, 90.785],
  ["M9", 363.460, 124.785], ["M9", 363.460, 126.785], ["M9", 363.460, 128.785], ["M9", 363.460, 130.785], ["M9", 363.460, 132.785], ["M9", 363.460, 134.785], ["M9", 363.460, 136.785], ["M9", 363.460, 138.785], ["M9", 363.460, 140.785],
  ["M9", 363.460, 174.785], ["M9", 363.460, 176.785], ["M9", 363.460, 178.785], ["M9", 363.460, 180.785], ["M9", 363.460, 182.785], ["M9", 363.460, 184.785], ["M9", 363.460, 186.785], ["M9", 363.460, 188.785], ["M9", 363.460, 190.785],
  ["M9", 413.460, 24.785], ["M9", 413.460, 26.785], ["M9", 413.460, 28.785], ["M9", 413.460, 30.785], ["M9", 413.460, 32.785], ["M9", 413.460, 34.785], ["M9", 413.460, 36.785], ["M9", 413.460, 38.785], ["M9", 413.460, 40.785],
  ["M9", 413.460, 74.785], ["M9", 413.460, 76.785], ["M9", 413.460, 78.785], ["M9", 413.460, 80.785], ["M9", 413.460, 82.785], ["M9", 413.460, 84.785], ["M9", 413.460, 86.785], ["M9", 413.460, 88.785], ["M9", 413.460, 90.785],
  ["M9", 413.460, 124.785], ["M9", 413.460, 126.785], ["M9", 413.460, 128.785], ["M9", 413.460, 130.785], ["M9", 413.460, 132.785], ["M9", 413.460, 134.785], ["M9", 413.460, 136.785], ["M9", 413.460, 138.785], ["M9", 413.460, 140.785],
  ["M9", 413.460, 174.785], ["M9", 413.460, 176.785], ["M9", 413.460, 178.785], ["M9", 413.460, 180.785], ["M9", 413.460, 182.785], ["M9", 413.460, 184.785], ["M9", 413.460, 186.785], ["M9", 413.460, 188.785], ["M9", 413.460, 190.785],
  ["M9", 413.460, 224.785], ["M9", 413.460, 226.785], ["M9", 413.460, 228.785], ["M9", 413.460, 230.785], ["M9", 413.460, 232.785], ["M9", 413.460, 234.785], ["M9", 413.460, 236.785], ["M9", 413.460, 238.785],
  ["M9", 463.460, 24.785], ["M9", 463.460, 26.785], ["M9", 463.460, 28.785], ["M9", 463.460, 30.785], ["M9", 463.460, 32.785], ["M9", 463.460, 34.785], ["M9", 463.460, 36.785], ["M9", 463.460, 38.785], ["M9", 463.460, 40.785],
  ["M9", 463.460, 74.785], ["M9", 463.460, 76.785], ["M9", 463.460, 78.785], ["M9", 463.460, 80.785], ["M9", 463.460, 82.785], ["M9", 463.460, 84.785], ["M9", 463.460, 86.785], ["M9", 463.460, 88.785], ["M9", 463.460, 90.785],
  ["M9", 463.460, 124.785], ["M9", 463.460, 126.785], ["M9", 463.460, 128.785], ["M9", 463.460, 130.785], ["M9", 463.460, 132.785], ["M9", 463.460, 134.785], ["M9", 463.460, 136.785], ["M9", 463.460, 138.785], ["M9", 463.460, 140.785],
  ["M9", 463.460, 174.785], ["M9", 463.460, 176.785], ["M9", 463.460, 178.785], ["M9", 463.460, 180.785], ["M9", 463.460, 182.785], ["M9", 463.460, 184.785], ["M9", 463.460, 186.785], ["M9", 463.460, 188.785], ["M9", 463.460, 190.785],
  ["M9", 463.460, 224.785], ["M9", 463.460, 226.785], ["M9", 463.460, 228.785], ["M9", 463.460, 230.785], ["M9", 463.460, 232.785], ["M9", 463.460, 234.785], ["M9", 463.460, 236.785], ["M9", 463.460, 238.785],
  ["M9", 513.460, 24.785], ["M9", 513.460, 26.785], ["M9", 513.460, 28.785], ["M9", 513.460, 30.785], ["M9", 513.460, 32.785], ["M9", 513.460, 34.785], ["M9", 513.460, 36.785], ["M9", 513.460, 38.785], ["M9", 513.460, 40.785],
  ["M9", 513.460, 74.785], ["M9", 513.460, 76.785], ["M9", 513.460, 78.785], ["M9", 513.460, 80.785], ["M9", 513.460, 82.785], ["M9", 513.460, 84.785], ["M9", 513.460, 86.785], ["M9", 513.460, 88.785], ["M9", 513.460, 90.785],
  ["M9", 513.460, 124.785], ["M9", 513.460, 126.785], ["M9", 513.460, 128.785], ["M9", 513.460, 130.785], ["M9", 513.460, 132.785], ["M9", 513.460, 134.785], ["M9", 513.460, 136.785], ["M9", 513.460, 138.785], ["M9", 513.460, 140.785],
  ["M9", 513.460, 174.785], ["M9", 513.460, 176.785], ["M9", 513.460, 178.785], ["M9", 513.460, 180.785], ["M9", 513.460, 182.785], ["M9", 513.460, 184.785], ["M9", 513.460, 186.785], ["M9", 513.460, 188.785], ["M9", 513.460, 190.785],
  ["M9", 513.460, 224.785], ["M9", 513.460, 226.785], ["M9", 513.460, 228.785], ["M9", 513.460, 230.785], ["M9", 513.460, 232.785], ["M9", 513.460, 234.785], ["M9", 513.460, 236.785], ["M9", 513.460, 238.785],
  ["M9", 563.460, 24.785], ["M9", 563.460, 26.785], ["M9", 563.460, 28.785], ["M9", 563.460, 30.785], ["M9", 563.460, 32.785], ["M9", 563.460, 34.785], ["M9", 563.460, 36.785], ["M9", 563.460, 38.785], ["M9", 563.460, 40.785],
  ["M9", 563.460, 74.785], ["M9", 563.460, 76.785], ["M9", 563.460, 78.785], ["M9", 563.460, 80.785], ["M9", 563.460, 82.785], ["M9", 563.460, 84.785], ["M9", 563.460, 86.785], ["M9", 563.460, 88.785], ["M9", 563.460, 90.785],
  ["M9", 563.460, 124.785], ["M9", 563.460, 126.785], ["M9", 563.460, 128.785], ["M9", 563.460, 130.785], ["M9", 563.460, 132.785], ["M9", 563.460, 134.785], ["M9", 563.460, 136.785], ["M9", 563.460, 138.785], ["M9", 563.460, 140.785],
  ["M9", 563.460, 174.785], ["M9", 563.460, 176.785], ["M9", 563.460, 178.785], ["M9", 563.460, 180.785], ["M9", 563.460, 182.785], ["M9", 563.460, 184.785], ["M9", 563.460, 186.785], ["M9", 563.460, 188.785], ["M9", 563.460, 190.785],
  ["M9", 563.460, 224.785], ["M9", 563.460, 226.785], ["M9", 563.460, 228.785], ["M9", 563.460, 230.785], ["M9", 563.460, 232.785], ["M9", 563.460, 234.785], ["M9", 563.460, 236.785], ["M9", 563.460, 238.785],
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
