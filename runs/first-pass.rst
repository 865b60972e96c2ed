First full pass: sign-off runs and the fixes they called for
============================================================

.. default-role:: literal

Both levels were taken to GDS and through whole sign-off runs, the
partition first. Each run below gave the next change. Figures are the
sign-off command's unless a row says otherwise.

Partition
---------

========================== ================================ ==================================
Run                        Failed                           Change for the next run
========================== ================================ ==================================
1, layout of commit        electrical: 13 `scan_out` ports  A buffer between each chain's
0c5f208                    driven straight by a flop;       last flop and its port. Macro
                           ir: 1.38% (limit 0.5%) at a      M5 straps tried first and
                           64x64 register file              shorted at the pin edge; the
                                                            core M5 pitch went from 5.4 to
                                                            2.7 um instead
2                          ir: 0.53%; electrical: one SRAM  M6 pitch 2.7 um, M5 straps
                           data input at 360 ps (limit      0.216 um wide; repair keeps 20%
                           320 ps)                          of the slew limit in hand
3                          clocks: 70 ps of slew at 11      Sinks clustered within 30 um,
                           clock pins at the typical corner 24 to a leaf
                           (limit 60 ps)
========================== ================================ ==================================

Run 3 passed ir (static drop within 0.5% on both rails) and electrical.
The final run, on the layout of commit d72064a (clustered clock sinks),
passed every check but gatesim::

   PASS  electrical   13 of 13 items passed, 217 s
   PASS  slack        36 of 36 items passed, 218 s
   PASS  clocks       10 of 10 items passed, 1079 s
   PASS  ir           2 of 2 items passed, 1531 s
   FAIL  gatesim      23 of 24 items passed, 1600 s
           fail final/test=refresh: fails from seed2: BENCH FAIL 15305000: rank 0
           cycle 16076: dfi_ctrlupd_req rose 0 cycles after the last REFab
   PASS  mutants      2 of 2 items passed, 1705 s
   figures: ... power_mw=126.12 period_ns=0.952 setup_slack_ns=0.020798
   hold_slack_ns=0.01072

Its static drop was 0.32% (2.2 mV), the clock's mean arrival 301 ps with
42 ps of spread at SS, and the worst clock slew 30.4 ps. The refresh run
fails the same way on the RTL in the simulator with random initial values
at seeds 5 and 8. Reading ``sched_refresh`` gives the cause: the
controller-update window compares its timer with the live tRFC, which the
bench's apply sets to 100 while a window may be open.

Top
---

The top's flow was rebuilt on each new set of partition views. Three
causes were read from its paths and from flat timing:

- The partition's views came from the layout tool's extraction, which has
  no via resistance. Their clock tree was 60 ps short (max_clock_tree_path
  253 against 314 ps at the slow corner), and flat timing failed between
  the levels by 60 ps of setup and 29 ps of hold. The views now read the
  SPEF that the sign-off command extracts.
- The tree builder puts the partitions' clock pins first, so their
  registers came 85 ps after the top's. The top's register branches are now
  delayed after the tree until the two means meet (522 against 517 ps on the
  last build).
- `test_mode`, freed in the layout constraints, reached every clock gate of
  a partition: a path 355 ps short, which the repair took as its worst end
  and so left the rest alone. It stays at 0 in the layout now. A reduce path
  through two 16-way selects (37 levels) got a register of its own in the
  RTL.

========================== ================== ================== ==========
Top build                  Flow setup / hold  Flat setup / hold  Flat
                           (ps)               (ps, all corners)  verdict
========================== ================== ================== ==========
Views without via R        +15.5 / +5.5       -59.6 / -29.3      FAIL
Views from sign-off RC     -47.5 / +4.1       -39.8 / +2.5       FAIL
Tree delayed, test_mode 0  +22.3 / +7.0       +26.0 / +6.9       PASS
Last build                 +22.7 / +14.8      +22.8 / +13.5      PASS
========================== ================== ================== ==========

The top's first whole run (views of partition run 2) failed structure,
crossings, equiv, ir and clocks. Its ir read 4.3% and 4.9% with the bumps
as sources. The configuration now lists the lockup latches, the constant
AXI responses, the unread address and reserved bits, the reset crossing and
the fixed phase of the two clocks; the final report removes the dead buffer
chains of repair; and the upper mesh got a 5.4 um M7 pitch, 1.5 um M8
straps every 5 um and 8 um M9 straps.

The top's final run, on the layout of commit d72064a:

- passed: slack (setup +40.2 ps, hold +13.5 ps), electrical, structure,
  crossings, ir (1.86% VDD, 1.90% VSS against 2.5%), gatesim, bench,
  coverage, mutants (29 of 30), routing, lvs, power (577 mW).
- failed: clocks (103.1 ps of slew at TT against 60 ps at 104 pins, port
  skew 50.4 ps against 47.6 ps), drc (M9 straps wider than the deck's
  2 um, and M4.W.3 near u_rank2), equiv and rtl (an [[inserted]] entry
  naming partition pins, which the check refuses), levels (the
  partition's run fails gatesim). All stand in signoff/pending.

Own checks on the final layouts
-------------------------------

================================= ==========================================
Check                             Result
================================= ==========================================
Scan shift, partition             16 chains of 641 or 642 flops, every bit
                                  checked, SCAN PASS (1.8 s)
Scan shift, top                   17 chains, SCAN PASS (7.5 s)
Four-state, both levels           FOUR-STATE PASS
Flat timing, 6 mode and corner    PASS: setup +20.3 ps (func, SS), hold
sessions                          +10.7 ps (FF), no unconstrained endpoint,
                                  every copy annotated
SLVT share                        partition 2.69%, top 3.48%
Bad inputs                        scan-shift-bad, four-state-bad,
                                  timing-flat-bad and vt-share-bad pass
================================= ==========================================

Flat timing read the partition from its sign-off parasitics and final
netlist and the top from its own (``make timing-flat
FLAT_RANK_RUN=build/nmp_rank/parasitics_run FLAT_TOP_RUN=``).
