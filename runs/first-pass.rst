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
