ECO a: starvation cap on the routed partition
=============================================

.. default-role:: literal

ECO a (Specification, ECOs designed in) goes on the routed base partition
of commit 6ac7625, whose netlist, floorplan and clock tree stay frozen.
`make eco-layout-a` runs it as flow variants of the base, routing only the
nets that the patch changes and those whose wires lie over its new cells,
between the base's held wires, and `make eco-views-a` writes the
revision's parasitics and views. Release 1.1 ships this layout; release
1.0 shipped an earlier one, which freed every signal wire (last sections).

How the script works
--------------------

No tool computes a functional patch, so the change is written as a small
module, `eco/eco_a_patch.sv`. Its inputs are signals that the routed
netlist already holds: the window's valid, started and age registers, the
registered READ (`tag_push`), the partition's registered reset, the pick's
16 grant bits, and the frozen next state of the 48 ready registers. Its
outputs are the ready registers' new next state. Each new ready term is the
frozen one ANDed with the cap, because the cap only adds `!cap_hold` to
the ACT and PRE terms and `started || !cap_hold` to the READ term, and
every other condition is already in the frozen term. The six new registers
(`hit_count[4:0]`, `oldest_served`) live in the patch.

`scripts/eco_patch.py bind` finds the routed netlist's net for each input:
by register name, or, for the grant bits, by random simulation of the whole
netlist against the frozen RTL's grant (the netlist keeps no names of
combinational nets). Where both polarities exist it takes the nearer one.
Synthesis maps the patch in a generated wrapper whose ports are those nets
(235 cells, 6 of them registers). `apply` names the cells, gives the
registers their RTL names, and places each cell at the mean of what it
connects to, moved to the nearest 5 um bin that stays under 70% density.

`flow/scripts/eco_apply.tcl` then, on the routed base database:

1. takes the fill out and locks every base cell,
2. adds the cells, swaps each new flop for its scan twin, hands the ready
   registers' D pins to the patch, and puts the six flops into the chain
   ahead of `u_sched.tag_push` (an even count keeps the chain's polarity),
3. clocks each new flop from the ungated leaf of the nearest flop of
   `u_sched` (`clknet_leaf_76_clk` to `clknet_leaf_85_clk`),
4. legalizes the new cells alone (0.9 um average move), and sizes and
   buffers the patch with every other cell and net held (14 buffers),
5. writes the placed revision as a DEF (`ECO_HELD_DEF_OUT`), with every
   base wire still in place.

The route between held wires (the `eco_layout` rule's held route in
`tools/eco.mk`, four threads):

6. `scripts/eco_hold_wires.py hold` compares each net's pins with the
   base's. A net with the same pins keeps the base's wiring, written as
   special wiring, which the router takes as fixed (it moves the wires of
   regular nets beside the ones it routes, whatever their wire type). A
   net with new pins, and a net whose M1 or M2 wires lie over a new cell,
   is left unrouted: 62,185 nets held, 936 to route, 409 of them only
   because their wires cross a new cell (`build/eco_a/nmp_rank/free_nets.txt`).
7. `flow/scripts/eco_held_route.tcl`, in a session read from that DEF,
   routes the 936 nets globally and in detail: 129 router markers after
   the first call, 0 after the second; no antenna violation.
8. `eco_hold_wires.py splice` writes the revision with the base's wiring,
   as it was, on the held nets and the router's on the rest, and
   `flow/scripts/eco_held_finish.tcl` reads it, checks that every net of
   two pins or more has wiring, fills and saves the fill stage; the flow's
   final stages write the GDS.

`flow/scripts/eco_repair.tcl` then times the routed revision on its
extracted wires and closes setup by threshold swaps alone, which keep each
cell's outline and pins, so no wire changes (236 swaps by the script's
count; sign-off's frozen check counts 232 resized cells against the base,
since some swaps put a cell back on its base threshold). The flow's final
stages fill it and write the GDS. The whole layout ECO takes about three
minutes.

Instances and checks
--------------------

Sign-off's `frozen` check against the base DEF (`signoff/nmp_rank_eco_a.toml`,
keeping ports, pins, pin order, outline, clock tree and placement), in
release 1.1's run (`runs/release.rst`):

================================ ==========
Figure                           ECO a
================================ ==========
Cells added                      249 (235 patch, 14 buffers)
Cells moved                      0
Cells resized (threshold swaps)  232
Nets rerouted                    869 (936 routed by the script)
================================ ==========

The frozen check counts fewer nets than the router routed: a routed net
whose wiring came out as in the base is not counted.

The flow's own timing at the slow corner, on its extracted wires:

================================ ==========
Stage                            WNS
================================ ==========
Routed base                      +11.1 ps
Patch routed between held wires  -104.8 ps
After the threshold swaps        +3.1 ps
================================ ==========

The loss before the swaps is on the frozen nets that the patch taps,
routed around held wires: `_009451_` (`u_sched.u_window.pair_older[46]`,
12 loads) is 41.7 um long, against 11.6 um in the base, and its flop's
output slew is 247 ps. A repair of the patch at placement with a 40 ps
setup margin changed nothing, since every cell but the patch's is held
there; the swaps put 232 cells on the paths from the age registers
through the pick into the window and bank table onto faster thresholds.

Equivalence: the equivalence checker proves the revision's netlist equal
to the patched RTL (`make equivalence-rank REV=eco_a`, with ECO a's
synthesis stages as hints: EQUIVALENT), and sign-off's `equiv` compares it
with the synthesized patched RTL. Before layout, `scripts/eco_check.py`
compared the patched netlist with that synthesis by random simulation at
four seeds (0 differences; 6 without the patch).

Routing attempts
----------------

The attempts ran with the scripts of commit 7721fc7 or their drafts
between commits ff94997 and 7721fc7, at four threads, with the settings
that each row names (`ECO_REROUTE`, `ECO_REGION_MARGIN`,
`ECO_RIPUP_MARGIN` of `flow/scripts/eco_apply.tcl`). Only the patch's 546
nets were freed first, which keeps every other wire.
The router did not close in the scheduler, where the patch meets the pick
loop's dense wiring:

========================================= =================================
Attempt                                   Router markers
========================================= =================================
Patch nets only, cells at their centroid  3,154 after 4 rounds
Patch nets only, cells spread (70%)       2,185, then 314, 286, 173, 179
                                          over five calls
Patch nets only, cells spread (55%)       hovered between 69 and 259
Also nets in the patch's box + 2 um       hovered between 47 and 139
(7,929 nets)
Also nets around each marker, 1.5 um      298, then 482 (4,529 nets freed)
and 3 um, in rounds                       309 (8,029 freed), not closing
Every signal net, incremental global      0
route
Every signal net, a full global route     7 left, extraction refused
========================================= =================================

So release 1.0's layout freed every signal wire and kept the placement,
the clock wires and the grid. With every wire new, frozen paths lost up to about 60 ps,
which neither repair of the patch at placement (margins of 0, 25 and 40 ps:
-32.0 to -34.5 ps after routing) nor a repair on global routes (108 cells,
86 of them behind tie cells, over the budget) won back; repair on the
extracted wires with resizing (+10.7 ps) moved cells and needed 412 nets
routed again, which did not close either, and threshold swaps alone closed
it. A repair with the flow's 20% slew margin at placement left the router
with 72 to 101 markers at the partition's top edge.

The held route came next. A first attempt held every net whose pins were
unchanged, on the placement of release 1.0's layout (650 nets to route):
the router stopped at once, since 24 pins of new cells had no access point
under the held wires (DRT-0073). Freeing the nets whose M1 or M2 wires
cross a new cell (`--free-layers M1,M2`) cured it. The finish step's
wiring check was seen to fail on a bad input: given the held DEF, in which
the 936 nets have no wiring, it stopped with "900 nets have no wiring"
(the rest have one pin).

The top of ECO a
----------------

The top takes the ECO a partition in all four places. The partition's new
views ask more hold at some inputs than the base's, so
`flow/scripts/eco_hold.tcl` (`make eco-top-a`) buffers, on the base top,
every end that keeps under 10 ps of hold at the fast corner by the flow's
own timing, with every other cell held: 8 buffers, 16 nets routed with no
marker, and the flow's worst hold at the fast corner goes from +4.6 ps to
+11.0 ps. The top's other wires stay as they are. With release 1.0's
partition, whose views came from wiring that was all new, the same script
added 10 buffers; there, the first whole run of the top without them had
failed hold by 0.03 ps at the fast corner, on `dfi2_rddata_w0[45]` into
`u_rank2/dfi_rddata_w0[45]` (120.8 ps of hold asked against 95.5 ps in the
base view).

Sign-off
--------

The whole run of `signoff/nmp_rank_eco_a.toml` in release 1.1's `make
signoff` (commit 496f621, from a clean checkout, with `--record`,
`runs/release.rst`; about 21:36 to 22:35 UTC on 2026-12-25) says SIGNOFF
PASS, 28 passed:

=============================== =============== =============== ===============
Figure                          Base            ECO a           ECO a, release
                                                (release 1.1)   1.0's layout
=============================== =============== =============== ===============
Cells added, moved              --              249, 0          278, 0
Cells resized (threshold)       --              232             80
Nets rerouted (frozen check)    --              869             26,468
Setup at SS                     +19.4 ps        +19.4 ps        +18.9 ps
Hold (worst, FF)                +12.5 ps        +12.2 ps        +8.8 ps
Clock latency (SS)              311.0 ps        311.3 ps        324.7 ps
Clock slew                      54.9 ps         54.9 ps         55.1 ps
Static IR drop                  0.345%          0.345%          0.345%
Mutants (all, control)          100%, 100%      100%, 100%      100%, 100%
Cells placed                    60,308          60,557          60,586
=============================== =============== =============== ===============

The mutant figures include the partition's own bench; by the design's
bench alone they are 96.7% and 95.0% at the base. From
`build/logs/signoff_nmp_rank_eco_a.log` of that run::

    PASS  frozen       7 of 7 items passed, 107 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed, 433 s
    PASS  routing      6 of 6 items passed, 472 s
    PASS  slack        36 of 36 items passed, 517 s
    PASS  ir           2 of 2 items passed, 3421 s
    PASS  drc          3 of 3 items passed, 3432 s
    PASS  gatesim      24 of 24 items passed, 3472 s
    PASS  mutants      2 of 2 items passed, 3524 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS nmp_rank_eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's own checks on the revision in the same run (`REV=eco_a`)
pass: the equivalence checker (EQUIVALENT), scan shift of all 16 chains
(chain 3 of 649 flops, 6 more than in the base), four-state, SLVT share
3.79%, clock figures, and the pick loop at +31.7 ps.

The ECO a top's whole run in the same `make signoff`
(`signoff/nmp_top_eco_a.toml`, about 22:35 to 00:00 UTC) says SIGNOFF OPEN
on the throughput goal alone, which `signoff/pending` lists as the base's,
with 28 checks passed, frozen, slack, equiv, drc, ir, levels, gatesim and
mutants among them:

=============================== =============== =============== ===============
Figure                          Base top        ECO a top       ECO a top,
                                                (release 1.1)   release 1.0
=============================== =============== =============== ===============
Cells added, moved              --              8, 0            10, 0
Nets rerouted (frozen check)    --              18              22
Setup at SS                     +36.4 ps        +36.4 ps        +36.4 ps
Hold (worst, FF)                +10.0 ps        +10.0 ps        +3.8 ps
Static IR drop (worst rail)     2.39%           2.39%           2.39%
Flat timing, setup and hold     +18.8, +3.4 ps  +17.9, +10.0 ps +18.7, +4.0 ps
=============================== =============== =============== ===============

The flat figures are the project's `make timing-flat` in the same run.
From `build/logs/signoff_nmp_top_eco_a.log`::

    PASS  frozen       6 of 6 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  slack        36 of 36 items passed, 365 s
    PASS  ir           2 of 2 items passed, 3324 s
    PASS  mutants      2 of 2 items passed, 4386 s
    PASS  drc          3 of 3 items passed, 5101 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail gbps_per_lane: 7.9525 (at least 8.375) [open: the same miss as nmp_top's row ...]
    SIGNOFF OPEN nmp_top_eco_a (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record

The top's own checks pass: the equivalence checker (EQUIVALENT), scan
shift of all 17 chains, four-state, SLVT share 7.25%, clock figures and
the M4 check.

What is not met or not checked
------------------------------

- 409 untouched nets get new wires because their M1 or M2 wires lie over
  a new cell, where the new cells' pins need access; the frozen check
  counts 869 rerouted nets in all. Every other net keeps the base's
  wiring, shape for shape.
- 232 frozen cells change threshold, which moves no cell and no wire.
- The new flops' hold and setup are judged by sign-off only.

Release 1.0's layout (every signal wire freed)
----------------------------------------------

Release 1.0 (commit de3c53d, `runs/release.rst`) built ECO a with steps
1 to 4 above, then took the wires off every signal net (clock nets kept
theirs), routed globally, buffered the nets that missed slew on the new
global routes with the base cells held (29 buffers), routed in detail,
and swapped thresholds on 80 cells (`ECO_REROUTE=signal`, still in
`flow/scripts/eco_apply.tcl`; scripts of commit 7721fc7). The flow's
worst setup went from +11.1 ps (base) to -40.8 ps after routing and
+10.1 ps after the swaps.

Its first whole run of `signoff/nmp_rank_eco_a.toml` (layout of commit
7721fc7's scripts, run with `--record`) said SIGNOFF PASS (frozen check:
278 cells added, 0 moved, 80 resized, 26,468 nets rerouted):

=============================== =============== ===============
Figure                          Base            Release 1.0
=============================== =============== ===============
Setup at SS                     +19.4 ps        +18.9 ps
Hold (worst, FF)                +12.5 ps        +8.8 ps
Static IR drop                  0.32% / 0.35%   0.35% (worst)
Clock slew                      54.9 ps         55.1 ps
Mutants (all, control)          29/30, 19/20    30/30, 20/20
Cells placed                    60,308          60,586
=============================== =============== ===============

The mutant figures of the revision include the partition's own bench;
by the design's bench alone they are 96.7% and 95.0%.

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  design       14 of 14 items passed, 163 s
    PASS  frozen       7 of 7 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  crossings    2 of 2 items passed, 246 s
    PASS  lvs          7 of 7 items passed, 262 s
    PASS  parasitics   3 of 3 items passed, 1743 s
    PASS  electrical   13 of 13 items passed, 1743 s
    PASS  slack        36 of 36 items passed, 1745 s
    PASS  corners      11 of 11 items passed, 1745 s
    PASS  rtl          7 of 7 items passed, 3015 s
    PASS  macros       15 of 15 items passed, 3262 s
    PASS  exceptions   3 of 3 items passed, 3734 s
    PASS  constrained  19 of 19 items passed, 3735 s
    PASS  clocks       10 of 10 items passed, 3735 s
    PASS  sdc          20 of 20 items passed, 3735 s
    PASS  routing      6 of 6 items passed, 3878 s
    PASS  coverage     5 of 5 items passed, 4140 s
    PASS  bench        15 of 15 items passed, 4158 s
    PASS  power        3 of 3 items passed, 4256 s
    PASS  drc          3 of 3 items passed, 4310 s
    PASS  gatesim      24 of 24 items passed, 4318 s
    PASS  ir           2 of 2 items passed, 4373 s
    PASS  mutants      2 of 2 items passed, 4408 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nmp_rank_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on the revision (`REV=eco_a`): scan shift of all
16 chains (chain 3 now 649 flops, 6 more than in the base), four-state,
SLVT share 3.65%, clock figures, and the pick loop at +30.2 ps pass;
`pick-loop-bad` fails as it must.

In release 1.0's `make signoff` (commit de3c53d, `runs/release.rst`, and
equally in the earlier release run at 643eb57), the
ECO a partition's whole run gave the same figures and SIGNOFF PASS (28
passed), and the ECO a top's whole run said SIGNOFF OPEN on the throughput
goal alone, which `signoff/pending` lists as the base's (28 passed; setup
+36.4 ps, hold +3.8 ps at FF; frozen: 10 cells added, 0 moved, 22 nets
rerouted; drc, ir, levels, gatesim and mutants passed). The equivalence checker proved
both levels EQUIVALENT again, and every own check passed (flat timing
+18.7 ps setup, +4.0 ps hold).


The held-wire trial
-------------------

Before it shipped, the held route ran as a trial (commit c4f5f61, `make
eco-held-a`, flow variants `eco_a_held_route` and `eco_a_held`). Its
partition's whole run (`signoff/nmp_rank_eco_a_held.toml -j 3 --record`,
16:01 to 17:57 UTC on 2026-12-25) said SIGNOFF PASS, 29 passed: 249 cells
added, 0 moved, 232 resized, 869 nets rerouted, setup +19.4 ps, hold
+12.2 ps. Its top's run (18:28 to 20:13 UTC) said SIGNOFF FAIL on levels,
since the trial's flow variants had been renamed and rebuilt after the
partition's run, so that no partition run had judged that GDS, and on the
throughput goal, which had no pending row for the trial yet; everything
else passed (8 cells added, 0 moved, 18 nets rerouted, setup +36.4 ps,
hold +10.0 ps). The configurations of the trial are gone: rebuilt by
`make eco-layout-a` under the ECO a rules, the partition's and the top's
final DEFs are byte for byte the trial's (SHA-256 equal), and so are the
partition's Liberty views.
