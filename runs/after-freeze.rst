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

Continuous integration on commit 318ef0c
----------------------------------------

The CI run of commit 318ef0c failed four steps, each fixed or listed:

=================== ========================================================= ==========================================
Step                What failed                                               Now
=================== ========================================================= ==========================================
top_equivalence     NOT-EQUIVALENT at `u_rank*/scan_in`: the netlist copy     the copy keeps the pins as stitched; the
                    for the proof still rewired the partitions' scan inputs   proof ends EQUIVALENT (scan_en and
                    to the old ungated chain order                            test_mode held at 0)
top_floorplan       the chain trace stopped at the new scan_en gates          the trace passes gates named
                                                                              `*_scan_gate_N` at pin A and checks that
                                                                              pin B comes from scan_en; 17 chains pass,
                                                                              13123 of 13123 top flops
top_early           `set_false_path -setup -to u_rank*/scan_in*` in the       the exception moved to the layout
                    func mode matches no path: with scan_en held at 0 the     constraints, where scan_en is free
                    gates hold those pins constant
rank_results        hold -0.7 ps at the fast corner in the layout's own       listed in signoff/pending
                    timing of the routed partition (`make timing-rank         (`nmp_rank_flow_hold`); see below
                    STAGE=5_route`)
=================== ========================================================= ==========================================

The floorplan check was seen to fail on a bad input: with pin B of
`u_rank1_scan_gate_3` moved onto its chain net it printed
`FAIL: scan gate u_rank1_scan_gate_3 on chain 3 is not enabled by scan_en`.

Partition hold at the inputs
----------------------------

On the partition of commit a5dfd62, global routing repaired hold to +15 ps
in the layout constraints, and after detailed routing the layout's own
extraction read -0.7 ps (`dfi_ctrlupd_ack` to `ctrlupd_ack_q`) and -0.2 ps
(`cfg_t_rden[2]` to `t_rden_q[2]`), both inputs whose first register's
clock arrives 33 ps after the mean that the port budgets count from.
Sign-off's whole run of the same layout read +2.5 ps on the same path at
FF, so its hold check passes. Three ways to add margin were tried and none
was kept:

- 15 ps more hold at the inputs alone in the layout constraints: detailed
  routing ended with 8 violations (opens on four port nets, end-of-line
  spacing on M4).
- A hold ECO after detailed routing, in a session of its own: on extracted
  wires with the port budgets taken again from the routed tree it found
  five endpoints under 10 ps (the worst +3.5 ps) and put a BUFx2 ahead of
  each. The incremental detailed route then reopened 46 port nets and
  stopped with 50 violations; a plain second detailed route of the
  unchanged layout stayed clean, so the buffers' edit, not the reroute,
  set it off.
- The same ECO with every signal wire removed and routed again from the
  guides ended with 40 violations (36 shorts, most at one SRAM's pins).

The partition stays as built at commit a5dfd62, and the layout's hold
figure stays listed. Flat timing of the top measures these inputs from
their real drivers.

Top: test_mode slew
-------------------

The layout constraints held `test_mode` at 0, as both sign-off modes do,
so its nets carried no slew in the flow and repair passed them by; a
BUFx2 was left on a 188 um branch (446.5 ps against 317 ps at SS). The
layout constraints now free `test_mode` as they free `scan_en`, with two
core cycles for both (`set_max_delay 1904`), so repair holds the whole
tree to the slew and capacitance limits at every stage; the repair with
the case released after the tree, which found nothing, is gone. Partial
run 5 (`build/signoff_try/top5`, `--only electrical,slack`) on the top
rebuilt with this at commit fcdef13 and the partition of commit a5dfd62:

=========== =============================================================
Check       Run 5
=========== =============================================================
electrical  pass: 13 of 17 items, the other 4 being the pending rows of
            the old miss, now removed
slack       pass: setup +31.9 ps, hold +1.0 ps (FF, `idx_data[1]` to
            `u_idx_ingress.beat_data[1]`, an input port path)
=========== =============================================================

The layout's own timing of that top after routing reads setup +26.6 ps
and hold +5.8 ps.
