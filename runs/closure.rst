Closure after the tRL change
============================

These runs rebuilt both levels after the freeze with four layout fixes and
the RTL change that makes refresh wait for read data (README, RTL freeze).
Each run's figures are the flow's own timing of the routed stage, by the
sign-off constraints on extracted wires, unless a line says sign-off.

SRAM supply pads
----------------

The top's drc item ``rule/M4.W.3`` marked the 216 x 96 nm M4 pads that the
partition's grid put on its SRAMs' M4 supply pins. 96 nm is an even
multiple of M4's 24 nm minimum width, which the rule forbids, so the pads
were legal only where sign-off merged them with the SRAMs' pins, at the
partition. A hook after the grid (``flow/scripts/rank_sram_pads.tcl``)
replaces each of the 3,931 two-cut vias by one cut whose M4 pad is 72 nm
tall and flush with the pin's lower edge, so it is legal alone and stays
inside the pin. With the SRAMs' pins left out, as sign-off draws the
partition at the top, the own M4 check finds no even width on the
partition's GDS (``m4_pads.py --no-pins``: 84,714 merged shapes, 0).

Router markers at the west partial-sum column
---------------------------------------------

The grid change moved placement, and the router left 4 markers where wires
cross the west partial-sum column and at a cluster of seven- and
eight-input AND-OR cells. After the tRL change it left 207:

  Violations left: 58 Lef58EolKeepOut on M4, 44 Short on M2, 30 Short on M4, ...
    33 at ( 52.12 1.46 ) - ( 53.27 2.63 ): more nets than tracks
    18 at ( 50.32 37.44 ) - ( 51.83 38.74 ): more nets than tracks

The column's macros block M1 to M4, and the partition routes east-west only
on M2 and M4, so every wire across the column passes through its gaps or
the strip between it and the south edge. Soft blockages kept global
placement out of the gaps, but repair and legalization still put cells
there. The rows across the two gaps and the strip under the column are now
cut, 1.5 um past the column on both sides (``flow/scripts/rank_macros.tcl``),
and the wide AND-OR cells get a site of padding on each side
(``flow/scripts/rank_padding.tcl``, 0.6% of the core).

A hook after detailed routing (``flow/scripts/route_cleanup.tcl``) takes
the wires of the nets in the router's markers off and routes them again
along their guides, for 20 markers or fewer. It cleared 1 marker on one
run; on the run with 207 markers, a version without the limit made them
worse, so it now stops on a pass that does not lower the count.

========================= ============== =============== ============
Partition run             GRT over the   Router markers  Setup / hold
                          adjusted cap.                  (ps)
========================= ============== =============== ============
Pads only                 1,082 tracks   4               n/a
Gaps cut, cells padded    774 tracks     0               +15.7 / +8.4
tRL change                1,781 tracks   207             n/a
Strip and mouths cut      39 tracks      0               +11.1 / +14.0
========================= ============== =============== ============

A register across a macro from its clock leaf
---------------------------------------------

On one rebuild the top missed setup by 57 ps at ``dfi_rddata_w1[3]`` of
every partition. The partition's view asked 138 ps of setup at that pin,
against -42 ps or less at every other DFI pin, because its register
``rddata_q[67]`` stood east of the west column while the tree builder had
hung it on a leaf west of it (40 um clusters see no macro). Its clock wire
ran 339 um around the column and arrived 140 ps late at the fast corner,
and hold repair put 14 buffers on its input. The hook after the tree
(``flow/scripts/sram_clock_attach.tcl``) now moves a register whose leaf
stands across a macro to the nearest leaf on its own side, and one more
than 12 um from its leaf to a leaf 8 um nearer (3 to 12 registers a run).
The view's worst DFI setup is back to -52 ps, and the top's flow reads
+28.5 ps setup.

Flow timing against sign-off
----------------------------

The flow's own timing of the routed partition read hold -0.7 ps at the fast
corner on ``dfi_ctrlupd_ack`` where sign-off read +2.5 ps on the same
layout. Both extract with the same rules and via resistance. The
difference is the port budgets: with both corners loaded in one session,
the layout tool takes one register's clock pin nearest the mean of both
corners as the reference, 2.4 ps early at the fast corner. Timing each
corner in a session of its own, as sign-off does, gave +1.7 ps on the same
layout. The flow now reports each corner alone, the ``nmp_rank_flow_hold``
row is removed, and the rebuilt partition keeps +14.0 ps in the flow.
Hold repair before routing keeps its 15 ps margin. The earlier trial of
15 ps more at the inputs alone, which left 8 router markers, was not run
again on this floorplan, so where its buffers stood and why they did not
route was not read; with each corner timed alone, the rebuilt partition
needs no extra input margin.

Whole runs
----------

Both levels built at commit 6ac7625, signed off with ``--record`` (the
partition at commit f733096, the top at dbe6673, whose bench adds the tRL
check). The partition's first whole run on this layout failed only
``record``, because the workload figure moved with the settled window
(127.24 against 130.45 recorded) and the wire length with the new
floorplan; the second, with ``--record``, passed::

   SIGNOFF PASS nmp_rank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nmp_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 2947 s

================================ ================= =================
Figure (sign-off)                Before (second    After
                                 pass)
================================ ================= =================
Partition setup / hold           +20.3 / +2.5 ps   +19.4 / +12.5 ps
Top setup / hold                 +31.9 / +1.0 ps   +36.4 / +10.0 ps
Top drc                          1,701 M4.W.3      pass
Partition IR VDD / VSS           0.32% / n/a       0.32% / 0.35%
Top IR VDD / VSS                 1.95% / 2.39%     1.95% / 2.39%
Top mutants, all / control       29/30, 16/20      30/30, 20/20
Partition mutants                28/30, 19/20      29/30, 19/20
Flat timing setup / hold         +19.3 / +1.0 ps   +18.8 / +3.4 ps
================================ ================= =================

The own checks passed on these layouts: scan shift and four-state at both
levels, flat timing in both modes at every corner, SLVT share (3.57% and
7.25%), clock figures, the M4 check with the SRAMs' pins drawn (454,622
merged shapes, no even width) and the pick loop (+39.1 ps against 20).
The top's drc ran on 305 of its 1,525 windows, as sign-off samples a die
of this size. The partition's ran on 48 of its 240 (``signoff run
signoff/nmp_rank.toml --only drc`` on the same partition layout, rebuilt at
commit 9370342 on 2026-12-26, drc passed with its 3 items).
