ECO a: starvation cap on the routed partition
=============================================

.. default-role:: literal

ECO a (Specification, ECOs designed in) goes on the routed base partition
of commit 6ac7625, whose netlist, floorplan and clock tree stay frozen.
`make eco-layout-a` runs it as flow variants of the base, and
`make eco-views-a` writes the revision's parasitics and views.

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
   `u_sched` (`clknet_leaf_76_clk` and `clknet_leaf_85_clk`),
4. legalizes the new cells alone, and sizes and buffers the patch with
   every other cell and net held (14 buffers),
5. takes the wires off every signal net (clock nets keep theirs), routes
   globally, buffers the nets that miss slew on the new global routes with
   the base cells held (29 buffers), and routes in detail.

`flow/scripts/eco_repair.tcl` then times the routed revision on its
extracted wires and closes setup by threshold swaps alone, which keep each
cell's outline and pins, so no wire changes (80 cells). The flow's final
stages fill it and write the GDS.

Instances and checks
--------------------

Sign-off's `frozen` check against the base DEF (`signoff/nmp_rank_eco_a.toml`,
keeping ports, pins, pin order, outline, clock tree and placement):

================================ ==========
Figure                           ECO a
================================ ==========
Cells added                      278 (235 patch, 43 buffers)
Cells moved                      0
Cells removed                    0
Cells resized (threshold swaps)  80
Nets rerouted                    26,468
================================ ==========

The flow's own timing at the slow corner, on its extracted wires:

================================ ==========
Stage                            WNS
================================ ==========
Routed base                      +11.1 ps
Patch routed                     -40.8 ps
After the threshold swaps        +10.1 ps
================================ ==========

The loss at routing is on frozen paths from the age registers through the
pick into the window and bank table (`pair_older` to `hit`, `count_a`,
`count_b`), which the new routes of every net lengthened; the swaps put 80
cells on those paths onto faster thresholds.

Equivalence: the equivalence checker proves the revision's netlist equal to the patched RTL
(`make equivalence-rank REV=eco_a`: EQUIVALENT, exit 0), and sign-off's
`equiv` compares it with the synthesized patched RTL. Before layout,
`scripts/eco_check.py` compared the patched netlist with that synthesis by
random simulation at four seeds (0 differences; 6 without the patch).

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

So the ECO frees every signal wire and keeps the placement, the clock
wires and the grid. With every wire new, frozen paths lost up to about 60 ps,
which neither repair of the patch at placement (margins of 0, 25 and 40 ps:
-32.0 to -34.5 ps after routing) nor a repair on global routes (108 cells,
86 of them behind tie cells, over the budget) won back; repair on the
extracted wires with resizing (+10.7 ps) moved cells and needed 412 nets
routed again, which did not close either, and threshold swaps alone closed
it. A repair with the flow's 20% slew margin at placement left the router
with 72 to 101 markers at the partition's top edge.

The top of ECO a
----------------

The top takes the ECO a partition in all four places. Its first whole run
(on the base top's database) failed hold by 0.03 ps at the fast corner, on
`dfi2_rddata_w0[45]` into `u_rank2/dfi_rddata_w0[45]`: the partition's
new wires made its input path faster, and its fast view asks 120.8 ps of
hold there against 95.5 ps in the base view. `flow/scripts/eco_hold.tcl`
(`make eco-top-a`) then buffers, on the base top, every end that keeps
under 10 ps of hold at the fast corner by the flow's own timing, which
reads 7 ps more than sign-off on that path, with every other cell held:
10 buffers, 20 nets routed again with no marker (sign-off's frozen check
counts 22 nets with new wiring), worst hold +11.0 ps
(+4.6 ps before). The top's other wires stay as they are.

Sign-off
--------

The whole run of `signoff/nmp_rank_eco_a.toml` on the revision (layout of
commit 7721fc7's scripts, run with `--record`) says SIGNOFF PASS:

=============================== =============== ===============
Figure                          Base            ECO a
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

What is not met or not checked
------------------------------

- Every untouched wire is not kept: 26,468 nets carry new wires. The
  router could not fit the patch between the wires that stayed.
- 80 frozen cells change threshold, which moves no cell and no wire.
- The new flops' hold and setup are judged by sign-off only.

Release 1.0
-----------

In release 1.0's `make signoff` (commit de3c53d, `runs/release.rst`, and
equally in the earlier release run at 643eb57), the
ECO a partition's whole run gave the same figures and SIGNOFF PASS (28
passed), and the ECO a top's whole run said SIGNOFF OPEN on the throughput
goal alone, which `signoff/pending` lists as the base's (28 passed; setup
+36.4 ps, hold +3.8 ps at FF; frozen: 10 cells added, 0 moved, 22 nets
rerouted; drc, ir, levels, gatesim and mutants passed). The equivalence checker proved
both levels EQUIVALENT again, and every own check passed (flat timing
+18.7 ps setup, +4.0 ps hold).

Held-wire route (trial)
-----------------------

A second layout of ECO a keeps the base's wiring on every net that the
patch does not touch, and so meets "route incrementally and keep every
untouched wire" but for the nets that cross a new cell. It is a trial:
`make signoff` still builds and signs off the layout above, and release
1.0 ships that one. Scripts of commit c4f5f61 (`make eco-held-a`,
`tools/eco.mk`), four threads:

1. `flow/scripts/eco_apply.tcl` places and repairs the patch as for ECO a
   (235 cells and 14 buffers, 0.9 um average legalization move) and, with
   `ECO_HELD_DEF_OUT`, writes the placed revision before any wire is
   taken off.
2. `scripts/eco_hold_wires.py hold` compares each net's pins with the
   base's. A net with the same pins keeps the base's wiring, written as
   special wiring, which the router takes as fixed (it moves the wires of
   regular nets beside the ones it routes, whatever their wire type). A
   net with new pins, and a net whose M1 or M2 wires lie over a new cell,
   is left unrouted: 62,185 nets held, 936 to route (409 of them only
   because their wires cross a new cell).
3. `flow/scripts/eco_held_route.tcl`, in a session read from that DEF,
   routes the 936 nets: 129 router markers after the first call (20 s),
   0 after the second (17 s); no antenna violation.
4. `eco_hold_wires.py splice` writes the revision with the base's wiring,
   as it was, on the held nets and the router's on the rest, and
   `flow/scripts/eco_held_finish.tcl` reads it, checks that every net of
   two pins or more has wiring, fills and saves the fill stage; the flow's
   final stages write the GDS.
5. `flow/scripts/eco_repair.tcl` swaps thresholds, as for ECO a: the
   flow's worst setup slack went from -104.8 ps to +3.1 ps with 236 swaps.

A first attempt held every net whose pins were unchanged, on the
placement of the ECO a layout above (650 nets to route): the router
stopped at once, since 24 pins of new cells had no access point under the
held wires (DRT-0073). Freeing the nets whose M1 or M2 wires cross a new
cell (`--free-layers M1,M2`) cured it. The finish step's wiring check was seen to fail on a bad
input: given the held DEF, in which the 936 nets have no wiring, it
stopped with "900 nets have no wiring" (the rest have one pin).
Rebuilt from the committed scripts, the trial's final DEF is byte for
byte the one that sign-off judged (SHA-256 equal).

The loss before the swaps is on the frozen nets that the patch taps,
routed around held wires: `_009451_` (`u_sched.u_window.pair_older[46]`,
12 loads) is 41.7 um long, against 26.4 um in ECO a with every wire new
and 11.6 um in the base, and its flop's output slew is 247 ps. A repair
of the patch at placement with a 40 ps setup margin changed nothing: every
cell but the patch's is held there.

Sign-off of the trial partition (`signoff run signoff/nmp_rank_eco_a_held.toml
-j 3 --record`, 16:01 to 17:57 UTC on 2026-12-25, beside release 1.0's
runs) says SIGNOFF PASS, 29 passed:

=============================== =========== =========== ===============
Figure                          Base        ECO a       Held-wire trial
=============================== =========== =========== ===============
Cells added, moved              --          278, 0      249, 0
Cells resized (threshold)       --          80          232
Nets rerouted (frozen check)    --          26,468      869
Setup at SS                     +19.4 ps    +18.9 ps    +19.4 ps
Hold (worst, FF)                +12.5 ps    +8.8 ps     +12.2 ps
Clock latency (SS)              311.0 ps    324.7 ps    311.3 ps
Static IR drop                  0.345%      0.345%      0.345%
Mutants (all, control)          100%, 100%  100%, 100%  100%, 100%
=============================== =========== =========== ===============

::

    PASS  frozen       7 of 7 items passed, 147 s
    PASS  lvs          7 of 7 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 353 s
    PASS  slack        36 of 36 items passed, 1616 s
    PASS  routing      6 of 6 items passed, 5335 s
    PASS  drc          3 of 3 items passed, 6885 s
    PASS  mutants      2 of 2 items passed, 6946 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS nmp_rank_eco_a_held: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on the trial partition (`REV=eco_a_held`, the
same day): the equivalence checker says EQUIVALENT against the patched
RTL, scan shift passes on all 16 chains (chain 3 of 649 flops), four-state
passes, SLVT share 3.79%, the clock figures are written, and the pick loop
holds +31.7 ps. A first run of the equivalence check without ECO a's
synthesis stages as hints had not ended after 19 minutes and was stopped
(so it failed); the hints are now taken (`tools/equivalence.mk`).

The trial's top (`make eco-top-a_held`) puts the trial partition's views
into the base top, as for ECO a: `flow/scripts/eco_hold.tcl` added 8 hold
buffers (16 nets routed, 0 router markers), and the flow's worst hold at
the fast corner went from +4.6 ps to +11.0 ps. Its own checks passed:
equivalence EQUIVALENT, scan shift of all 17 chains, four-state, SLVT
share 7.25%, clock figures, and M4 widths away from the SRAM pins.

The whole sign-off run of the trial top (`signoff run
signoff/nmp_top_eco_a_held.toml -j 5 --record`, 18:28 to 20:13 UTC, beside
release 1.0's ECO b top run) says SIGNOFF FAIL, 28 passed, on two checks:

- levels: "nmp_rank: no run of its own has judged this GDS". The trial's
  flow variants were renamed after the partition's run (the routed stage
  to `eco_a_held_route`, the swapped one to `eco_a_held`, so that ECO a's
  view and top rules serve the trial), and rebuilt: the DEFs came out byte
  for byte the same, but the GDS is a new file at a new path, which the
  partition's run has not judged. Its IR figure (0.99%, against 2.39% at
  the ECO a top) is not comparable for the same reason: it does not take
  the partition's power from a matching report. A whole partition run on
  the rebuilt GDS, then the top's run, would settle both; they were not
  run.
- goals: the throughput miss of the base, as at every top (the trial has
  no row in `signoff/pending` at the time of the run, so it fails where
  the others are open; the row is added since).

Everything else passed: frozen (8 cells added, 0 moved, 18 nets
rerouted), slack (setup +36.4 ps at SS, hold +10.0 ps at FF, against
+3.8 ps at the ECO a top), equiv, drc, mutants, gatesim and the rest.
The trial's flat timing (`make timing-flat REV=eco_a_held`, on the two
runs' netlists and parasitics) passes every mode and corner: setup
+17.9 ps at SS, hold +10.0 ps at FF (ECO a: +18.7 ps and +4.0 ps).

::

    PASS  frozen       6 of 6 items passed, 133 s
    PASS  slack        36 of 36 items passed, 1284 s
    PASS  equiv        6 of 6 items passed, 1317 s
    PASS  ir           2 of 2 items passed, 4240 s
    PASS  mutants      2 of 2 items passed, 5270 s
    PASS  drc          3 of 3 items passed, 6272 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail nmp_rank: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  goals        3 of 4 items passed, 0 s
            fail gbps_per_lane: 7.9525 (at least 8.375)
    SIGNOFF FAIL nmp_top_eco_a_held (not signed off): 28 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults, record

What the trial leaves open: the partition's whole run on the rebuilt
GDS and the top's run after it; ECO b is not built on the trial; 232
frozen cells change threshold (80 in ECO a); 409 untouched nets are
rerouted because their M1 or M2 wires cross a new cell, and 869 nets in
all by sign-off's count.
