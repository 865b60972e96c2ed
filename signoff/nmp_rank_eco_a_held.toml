# Rank partition, ECO a revision routed between the base's held wires (a trial)
include = "signoff/nmp_rank.limits.toml"
design = "build/eco_a/designs/nmp_rank.json"
patience = 2

[files]
synth = "build/eco_a/nmp_rank/synth/nmp_rank.v"
def = "build/eco_a_held/nmp_rank/6_final.def"
gds = "build/nmp_rank/orfs/results/asap7/nmp_rank/eco_a_held/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nmp_rank/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/nmp_rank/scan_shift.sdc"]

# Port budgets from the top's floorplan: DFI is the specification's; the
# top's side of every other path is one register, its logic and a short hop.
[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ix_*", "ps_*", "cfg_*", "st_*", "rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# ECO on the routed base
# New gates take free sites in place of fill, so no base cell moves.
# Sign-off counts no fill, and an except name that matches no change
# fails, so only the new flops, which join clock leaves, are listed.
[frozen]
start = "build/nmp_rank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_sched.u_pick.hit_count*", "u_sched.u_pick.oldest_served*"]
reason = "ECO a adds the starvation cap's six flops (hit_count and oldest_served in u_sched.u_pick) to existing clock leaves and scan chains, and its gates take sites that fill cells held, so no base cell moves or is removed (Specification, ECOs designed in)"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

# Coverage exclusions
[[coverage.exclude]]
module = "sched_refresh"
text = ["default: begin"]
reason = "The refresh sequencer has 7 phases in 3 bits and the PHY handshake 3 states in 2 bits. Nothing assigns the spare codes, so neither default arm can be reached."

[[coverage.exclude]]
module = "sched_refresh"
text = ["if ({4'd0, t_rl} > reset_wait)"]
reason = "The post-reset wait is loaded once, as the partition leaves reset, when the top's shadow holds its defaults (tRL 63 below tRFC 431)."

# The partition alone, for what the top's pins can't show: the drain's
# wait under load and st_idle while a beat is in the lanes
[[extra_bench]]
top = "tb_rank"
files = ["tb/nmp_bench_pkg.sv", "tb/nmp_dram_rank.sv", "tb/nmp_phy_model.sv", "tb/rank/tb_rank.sv"]
plusargs = ["+test=drain_wait", "+test=late_beat"]
