After the freeze
================

.. default-role:: literal

Two RTL changes followed the freeze, each with a failing check as its
reason, and the top's layout changed with them. No whole sign-off run of
either level has finished on these layouts yet. The partial runs below
were made with `signoff run --only` on the top built at commit 319bf8a
before the `test_mode` repair (run 1) and after it (run 2), both on the
partition built at commit a5dfd62.

Refresh window
--------------

The refresh run failed on the partition's final netlist from a random start
and on the RTL with random initial values::

    BENCH FAIL 15305000: rank 0 cycle 16076: dfi_ctrlupd_req rose 0 cycles after the last REFab

The controller-update window compared its timer with the live tRFC, so an
apply that raised tRFC as the window opened moved its start. The window
now holds the tRFC of its own REFab. The bench had a weakness of its own
here: it took the new configuration when it wrote the apply, 9 to 13
cycles before the engine loads it, so a REFab in that gap was judged
against the new tRFC (`fell 60 cycles after REFab, tRFC is 100` at seeds 5,
8 and 9). Its PHY model now accepts either value while an apply is in
flight. The refresh run with random initial values in Verilator:

===================== ============================== ==============
Seeds 1 to 10         Before                         After
===================== ============================== ==============
1, 2, 3, 4, 6, 7, 10  pass                           pass
5, 8, 9               fail                           pass
===================== ============================== ==============

The controller-update fall is still judged to within a cycle either way,
so a window one cycle short passes the check; two cycles short fails it.

Top: scan inputs, SRAM clocks, M9 straps
----------------------------------------

Run 1 (`build/signoff_try/top1`), on the top with the scan gates, the SRAM
clock buffers and the split M9 straps:

=================== =============================================== ===========================================
Check               Commit d72064a (whole run)                      Run 1
=================== =============================================== ===========================================
equiv, rtl          64 partition scan_in pins differ                pass (the pending rows had to go)
clocks              103.1 ps slew at TT on a leaf with an SRAM pin  pass (the pending rows had to go)
ir                  1.86% VDD, 1.90% VSS from 8 um straps           pass, from 1.8 um straps
slack, grid,        pass                                            pass
routing
structure           pass                                            29 pins of leftover synthesized scan gates
electrical          pass                                            `u_rank2/test_mode` 348.5 ps against 316.6
=================== =============================================== ===========================================

The structure miss came from buffers between synthesis's scan gates and
the partitions' pins: the stitch removed the buffers and left the gates.
It now removes the whole cone. The `test_mode` nets carry no slew for the
flow, since the port is held at 0 for timing; the tree step now runs
repair with the case released. In the rebuilt top that repair found
nothing to fix at placement, so run 2 decides whether the routed branch
still misses.

The drc deck was not rerun on either new layout.

Run 2 (`build/signoff_try/top2`), with the cone removal and the repair with
the case released, passed structure and equiv and still failed electrical:
`u_rank2/test_mode` 446.5 ps and `load_slew20894/A` 450.4 ps at the slow
corner, against 317 and 320 ps, on a BUFx2 driving a 188 um branch. A trial
that sized every buffer of the `test_mode` tree to BUFx12f and held it with
dont_touch cured that branch, but kept repair from splitting the nets, and
16 clock-gate SE pins read up to 332 ps (`build/signoff_try/top4`). It was
not kept. The scan shift simulation passed on the run 2 netlist through all
17 chains (`make scan-shift-top`).
