# The engine's top level with its four partitions
include = "signoff/nmp_top.limits.toml"
design = "designs/nmp_top.json"
patience = 3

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
