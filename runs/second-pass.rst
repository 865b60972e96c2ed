Second pass: whole runs on the layouts after the freeze
=======================================================

.. default-role:: literal

Whole sign-off runs of both levels on the layouts built after the two RTL
changes that followed the freeze: the partition as built at commit a5dfd62
(the flow of commit fcdef13 builds the same database, byte for byte), and
the top built at commit fcdef13 on that partition's views. Figures are the
sign-off command's unless a row says otherwise.

Partition
---------

`signoff run signoff/nmp_rank.toml -j 7`, from commit fcdef13 (its
pending list without the refresh row); 38 minutes on 7 cores::

    PASS  placement    4 of 4 items passed, 35 s
    PASS  electrical   13 of 13 items passed, 242 s
    PASS  slack        36 of 36 items passed, 250 s
    PASS  lvs          7 of 7 items passed, 303 s
    PASS  equiv        6 of 6 items passed, 405 s
    PASS  rtl          7 of 7 items passed, 769 s
    PASS  bench        15 of 15 items passed, 1536 s
    PASS  ir           2 of 2 items passed, 1891 s
    PASS  coverage     5 of 5 items passed, 1970 s
    PASS  gatesim      24 of 24 items passed, 2139 s
    PASS  drc          3 of 3 items passed, 2140 s
    PASS  clocks       10 of 10 items passed, 2184 s
    PASS  mutants      2 of 2 items passed, 2281 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nmp_rank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... cell_area_um2=8740.2 ... power_mw=126.22 period_ns=0.952 setup_slack_ns=0.020345 hold_slack_ns=0.002487

Setup +20.3 ps, hold +2.5 ps (FF, the input `cfg_t_rden[2]`), clock slew
55.4 ps against 60, skew 44.7 ps, static drop 0.32%. The mutants that
survived: `u_sched.u_window.started[14]` inverted in `sched_ready`, the
`!read_request` term of `drain` stuck at 0, and a constant bit of
`entry_valid[1]` in `lane_feed` (93.3% of all, 95% of control).

Top, first whole run
--------------------

`signoff run signoff/nmp_top.toml -j 8`, from commit edb8303, started while
the partition's run was still going; 64 minutes on 8 cores::

    PASS  structure    7 of 7 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  electrical   13 of 13 items passed, 501 s
    PASS  slack        36 of 36 items passed, 506 s
    PASS  lvs          7 of 7 items passed, 846 s
    PASS  rtl          6 of 6 items passed, 1300 s
    PASS  power        4 of 4 items passed, 1581 s
    PASS  gatesim      24 of 24 items passed, 2088 s
    PASS  clocks       16 of 16 items passed, 2110 s
    PASS  ir           2 of 2 items passed, 2191 s
    PASS  routing      6 of 6 items passed, 2451 s
    PASS  mutants      2 of 2 items passed, 3255 s
    OPEN  drc          3 of 4 items passed, 3854 s
    FAIL  levels       0 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    FAIL  record       14 of 19 items passed, 0 s
    SIGNOFF FAIL nmp_top (not signed off): 26 passed; failed: levels, record; open: drc, goals; ...

Everything that the layout changes after the freeze aimed at passes:
equiv and rtl (the scan gates), structure, clocks (a buffer at each SRAM
clock pin), electrical (`test_mode` freed for layout), and drc keeps only
the M4.W.3 markers of the pending tool row: M9.W.5 is gone with the 1.8 um
straps. Setup +31.9 ps, hold +1.0 ps (FF, `idx_data[1]` into
`u_idx_ingress.beat_data[1]`, an input port path).

The two failures came from the order of the runs. The partition's run had
not written its report when the top's began, so levels found no run that
had judged the partition's GDS (`no run of its own has judged this GDS`),
and the power check counted the top's own 72.3 mW without the four
partitions' 126.2 mW each, which record then compared with the 577.2 mW
on file. Record's other misses are real moves since the run on file:
cell area 8,952 um2 (was 9,373), 35 excepted endpoints and 7 exceptions
(were 99 and 8, the partitions' scan_in exception having left the func
mode), and 35,241 cells from synthesis (was 34,423, the scan gates).

Top, second whole run
---------------------

`signoff run signoff/nmp_top.toml -j 14 --record`, from commit 19768ec, on
the same layouts once the partition's report stood; 39 minutes on 14
cores::

    PASS  structure    7 of 7 items passed, 46 s
    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        36 of 36 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  rtl          6 of 6 items passed, 261 s
    PASS  bench        16 of 16 items passed, 840 s
    PASS  lvs          7 of 7 items passed, 912 s
    PASS  power        4 of 4 items passed, 1166 s
    PASS  coverage     6 of 6 items passed, 1256 s
    PASS  gatesim      24 of 24 items passed, 1360 s
    PASS  clocks       16 of 16 items passed, 1655 s
    PASS  ir           2 of 2 items passed, 1694 s
    PASS  mutants      2 of 2 items passed, 2138 s
    OPEN  drc          3 of 4 items passed, 2294 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nmp_top (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=8952.2 ... power_mw=577.23 period_ns=0.952 setup_slack_ns=0.031879 hold_slack_ns=0.000991

What stays open is on the pending list: drc `rule/M4.W.3` (the tool row;
1,701 markers, the own M4 check stands in and passes) and the throughput
goal. Static drop 1.95% on VDD and 2.39% on VSS against 2.5%, clock slew
32.6 ps, port skew 14.1 ps on clk, coverage 100% of lines and 99.8% of
branches, power 577.2 mW with the four partitions. runs/signoff.csv holds
the top's figures of this run.

The drc item that stays open (`rule/M4.W.3`, 1,701 markers in 305 of 1,525
windows) lies on the partition's via pads over its SRAMs' supply pins;
`make m4-pads-top`, which draws those pins, passes, and with the pins left
out (`--no-pins`) it finds 31,448 such edges over the whole die.

The mutants that survived at the top: `u_config_shadow.cfg_t_rl[5]` stuck
at 1, and four of 20 in the control draw, `count_ccd_l[g] == 4'd0` stuck at
0 and a bit of its decrement inverted (`sched_timers`, `u_rank2`),
`add_valid[add_head]` stuck at 0 (`reduce`), and bit 0 of `init_wait` stuck
at 0 (`sched_refresh`, `u_rank1`): 29 of 30 and 16 of 20, over the
specification's 85% and 70%. No test has been written for them yet.

Own checks on these layouts
---------------------------

=================== =========================================================
Check               Result
=================== =========================================================
scan-shift-rank     16 chains, 0 unknown, 0 errors: pass
scan-shift-top      17 chains, 0 unknown, 0 errors: pass
four-state-rank     26,520 checks: pass
four-state-top      pass
vt-share-rank       SLVT 3.45%: pass
vt-share-top        SLVT 10.51%: pass
clock-figures-rank  59,990 cells, 64.7% utilization; clk at WC 313.6 ps mean,
                    44.7 ps spread at the registers
clock-figures-top   57,027 cells, 67.5% utilization; clk at WC 550.8 ps mean,
                    27.0 ps spread at the top's registers
m4-pads-top         64 SRAMs, 465,765 merged M4 shapes, no even width away
                    from the SRAMs' pins: pass (`m4-pads-bad` fails)
equivalence-top     EQUIVALENT, scan_en and test_mode at 0
timing-flat         on the whole runs' netlists and parasitics: func setup
                    +19.3 ps at WC, hold +1.0 ps at BC (+5.1 at TC, +9.8 at
                    WC); scan_shift hold +1.0 ps at BC; no path fails
=================== =========================================================
