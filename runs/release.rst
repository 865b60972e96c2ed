Releases: make signoff from a clean checkout
============================================

.. default-role:: literal

`make signoff` builds the base and both ECO revisions from the sources,
runs the sign-off command on the five configurations with `--record`, and
runs every own check (`scripts/signoff.sh`). Each release is one such run
on a fresh clone in an empty folder, with `build/` linked to an empty
folder and `SIGNOFF_JOBS=6 make signoff`, at most two top sign-off runs
side by side.

Release 1.1
-----------

Commit 496f621, from 21:26 UTC on 2026-12-25 to 01:45 UTC on 2026-12-26.
It differs from release 1.0 in ECO a's partition layout alone: `make
eco-layout-a` now routes only the patch's nets and those whose M1 or M2
wires lie over a new cell, between the base's held wires
(`runs/eco-a.rst`), where release 1.0 freed every signal wire. Later
commits change documents only.

Builds. Every build step passed: the partition stood at 21:31, the ECO a
partition at 21:36, the top at 21:37, the ECO a and ECO b tops at 21:40
and 21:44, and the hand-off views at 21:47 (layout steps at 8 threads on
cores 0 to 7, ECO steps at 4 on cores 0 to 3). The five final DEFs are byte
for byte those of the working build (SHA-256 equal); the base's two are
also release 1.0's.

================= ============== ========== ========= ========================
Configuration     Verdict        Setup (SS) Hold (FF) Other figures
================= ============== ========== ========= ========================
`nmp_rank`        SIGNOFF PASS   +19.4 ps   +12.5 ps  21:31 to 22:22; IR
                  (27 passed)                         0.345%, clock slew
                                                      54.9 ps, 60,308 cells
`nmp_rank_eco_a`  SIGNOFF PASS   +19.4 ps   +12.2 ps  21:36 to 22:35; 249
                  (28 passed)                         added, 0 moved, 232
                                                      resized, 869 nets
                                                      rerouted
`nmp_top`         SIGNOFF OPEN   +36.4 ps   +10.0 ps  22:22 to 23:43; IR
                  (27 passed,                         2.39%, clock slew
                  goals open)                         31.3 ps, drc 0
`nmp_top_eco_a`   SIGNOFF OPEN   +36.4 ps   +10.0 ps  22:35 to 00:00; 8
                  (28 passed,                         added, 0 moved, 18
                  goals open)                         nets rerouted, drc 0
`nmp_top_eco_b`   SIGNOFF OPEN   +36.5 ps   +10.0 ps  23:43 to 01:43; 51
                  (28 passed,                         added, 0 moved, 148
                  goals open)                         nets rerouted, drc 0
================= ============== ========== ========= ========================

Each open item is the throughput goal of `signoff/pending`
(`gbps_per_lane` 7.9525 against 8.375, 127.24 GB/s at 16 lanes), the
same at the base and both ECO revisions; nothing else failed. The base's figures
equal release 1.0's. The lock check of each run says not applicable in the
clone, which has no lock folder beside it; `signoff lock` in the working
tree says LOCK PASS.

Own checks: all 31 passed: on the base, scan shift, four-state, SLVT share and
clock figures at both levels, the M4 check, the pick loop and flat timing;
on ECO a, the same plus the equivalence checker at both levels
(EQUIVALENT); on ECO b, the same at the top, the equivalence checker saying
EQUIVALENT. Flat timing, every mode and corner with 0 failing ends:

========== =============== ===============
Revision   Setup (SS)      Hold (FF)
========== =============== ===============
Base       +18.8 ps        +3.4 ps
ECO a      +17.9 ps        +10.0 ps
ECO b      +17.9 ps        +9.9 ps
========== =============== ===============

`make handoff-all` wrote the views of the three revisions and their lists.
`make signoff` ended at 01:45 UTC with exit status 2: its script passes
only on five SIGNOFF PASS verdicts, and the three tops say SIGNOFF OPEN on
the throughput goal. The machine's used memory peaked at 31.3 GB
(sampled each minute).

The continuous integration script (`.ci/run`) on a fresh clone of commit
851e87f (documents only after 496f621), under an empty environment with
no HOME, ended `21 passed, 0 failed` in 25 minutes (exit 0).
On a fresh clone of commit 11f4f02, which adds the 8-lane rate check
(`lanes8_rate_bad`, 22 steps in all) and changes no layout, the same
script ended `22 passed, 0 failed` in 23 minutes (exit 0).
On a fresh clone of commit a6d1e2e, which adds the seeds summary's
bad-input target (`throughput_seeds_bad`, 23 steps in all) and changes no
layout (the ECO a partition's route, redone for a comment change, gave the
same final DEF), the same script ended `23 passed, 0 failed` in 26 minutes
(exit 0).
On a fresh clone of commit aafbebc, which adds a single run to the seeds
summary's bad inputs, states the throughput ranges in whole GB/s and
changes no RTL or layout, the same script ended `23 passed, 0 failed` in
25 minutes (exit 0).

Release 1.0
-----------

Commit de3c53d, from 15:36 to 20:01 UTC on 2026-12-25, built ECO a's
partition with every signal wire freed (`runs/eco-a.rst`, last sections).
An earlier run at commit 643eb57 lost the ECO b top's verdict (see the
last section); between the two commits only `scripts/signoff.sh` (the
two-run limit) and documents changed.

Builds
~~~~~~

Every build step passed; from the first synthesis to the last ECO top took
20 minutes (15:36 to 15:56; layout steps at 8 threads on cores 0 to 7, ECO
steps at 4 on cores 0 to 3), and the hand-off views stood at 16:01. The
five final DEFs are byte for byte those of the working build and of the
run at 643eb57 (SHA-256 equal), so the layouts of commit 6ac7625 and the
ECO layouts of commit 7721fc7 rebuild exactly from the committed files.

Sign-off runs
~~~~~~~~~~~~~

================= ============== ========== ========= ========================
Configuration     Verdict        Setup (SS) Hold (FF) Other figures
================= ============== ========== ========= ========================
`nmp_rank`        SIGNOFF PASS   +19.4 ps   +12.5 ps  IR 0.345%, clock slew
                  (27 passed)                         54.9 ps, mutants 30/30
                                                      and 20/20 with its own
                                                      bench, 60,308 cells
`nmp_rank_eco_a`  SIGNOFF PASS   +18.9 ps   +8.8 ps   278 added, 0 moved, 80
                  (28 passed)                         resized, 26,468 nets
                                                      rerouted
`nmp_top`         SIGNOFF OPEN   +36.4 ps   +10.0 ps  IR 2.39%, clock slew
                  (27 passed,                         31.3 ps, 53,222 cells,
                  goals open)                         drc 0
`nmp_top_eco_a`   SIGNOFF OPEN   +36.4 ps   +3.8 ps   10 added, 0 moved, 22
                  (28 passed,                         nets rerouted, drc 0
                  goals open)
`nmp_top_eco_b`   SIGNOFF OPEN   +36.5 ps   +4.0 ps   51 added, 0 moved, 150
                  (28 passed,                         nets rerouted, drc 0
                  goals open)
================= ============== ========== ========= ========================

Each open item is the throughput goal of `signoff/pending`
(`gbps_per_lane` 7.9525 against 8.375, 127.24 GB/s at 16 lanes), the
same at the base and both ECO revisions; nothing else failed. The figures
equal those of the run at 643eb57 wherever both have them. The
partition's mutant figures include its own bench (`tb/rank`); by the
design's bench alone they are 96.7% and 95.0%.

Partition, from `build/logs/signoff_nmp_rank.log` (62 minutes)::

    PASS  slack        36 of 36 items passed, 2196 s
    PASS  bench        15 of 15 items passed, 2289 s
    PASS  ir           2 of 2 items passed, 2820 s
    PASS  drc          3 of 3 items passed, 3316 s
    PASS  mutants      2 of 2 items passed, 3703 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS nmp_rank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ECO a partition, from `build/logs/signoff_nmp_rank_eco_a.log`::

    PASS  frozen       7 of 7 items passed, 155 s
    PASS  slack        36 of 36 items passed, 330 s
    PASS  drc          3 of 3 items passed, 3936 s
    PASS  mutants      2 of 2 items passed, 4032 s
    PASS  ir           2 of 2 items passed, 4125 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS nmp_rank_eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Top, from `build/logs/signoff_nmp_top.log` (16:42 to 18:05)::

    PASS  slack        36 of 36 items passed, 634 s
    PASS  ir           2 of 2 items passed, 3509 s
    PASS  mutants      2 of 2 items passed, 4143 s
    PASS  drc          3 of 3 items passed, 4943 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail gbps_per_lane: 7.9525 (at least 8.375) [open: 127.24 GB/s at 16 lanes ...]
    SIGNOFF OPEN nmp_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

ECO a top, from `build/logs/signoff_nmp_top_eco_a.log` (16:54 to 18:28)::

    PASS  frozen       6 of 6 items passed, 189 s
    PASS  slack        36 of 36 items passed, 1315 s
    PASS  mutants      2 of 2 items passed, 4866 s
    PASS  drc          3 of 3 items passed, 5577 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail gbps_per_lane: 7.9525 (at least 8.375) [open: the same miss as nmp_top's row ...]
    SIGNOFF OPEN nmp_top_eco_a (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record

ECO b top, from `build/logs/signoff_nmp_top_eco_b.log` (18:05 to 19:59), started once
the base top's run had ended::

    PASS  frozen       7 of 7 items passed, 186 s
    PASS  slack        36 of 36 items passed, 444 s
    PASS  equiv        6 of 6 items passed, 3191 s
    PASS  ir           2 of 2 items passed, 4088 s
    PASS  mutants      2 of 2 items passed, 6167 s
    PASS  drc          3 of 3 items passed, 6807 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail gbps_per_lane: 7.9525 (at least 8.375) [open: the same miss as nmp_top's row ...]
    SIGNOFF OPEN nmp_top_eco_b (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record

Own checks
~~~~~~~~~~

All 31 own checks passed (`build/logs/signoff_state/results`; an earlier
version of this record said 39): on the
base, scan shift, four-state, SLVT share and clock figures at both levels,
the M4 check, the pick loop and flat timing; on ECO a, the same plus the
equivalence checker at both levels (EQUIVALENT); on ECO b, the same at the
top, the equivalence checker saying EQUIVALENT. Flat timing, every mode and
corner with 0 failing ends:

========== =============== ===============
Revision   Setup (SS)      Hold (FF)
========== =============== ===============
Base       +18.8 ps        +3.4 ps
ECO a      +18.7 ps        +4.0 ps
ECO b      +18.7 ps        +4.0 ps
========== =============== ===============

`make signoff` ended at 20:01 UTC with exit status 2 (4 h 24 min): its
script passes only on five SIGNOFF PASS verdicts, and the three tops say
SIGNOFF OPEN on the throughput goal.

The lock check of each run says not applicable in the clone, which has no
lock folder beside it; `signoff lock` in the working tree says LOCK PASS.

Hand-off
~~~~~~~~

`make handoff-all` wrote the 22 files of each revision (GDS, LEF, netlist,
Liberty and SPEF at SS, TT and FF, and the constraints of both modes, at
both levels) and their list.

Earlier attempts at this run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three clean-checkout runs before this one did not give all five verdicts:

- Commit 52218e6 started the top's flat timing before the top's sign-off
  run had written the netlist it reads (`flat_timing: FAIL missing input
  build/signoff/nmp_top/layout/final.v`); it was stopped after 19 minutes.
- Commit ab40669 found that the ECO a partition's and ECO b top's
  synthesized netlists and the ECO tops' parasitics had been made by hand
  in the working build: the ECO a partition's run erred on `files.synth`,
  its equivalence check ran out of time without the synthesis hints
  (INCONCLUSIVE after 2,003 s, where it took a minute with them), and the
  ECO tops' clock figures found no parasitics. It was stopped after
  74 minutes, and commit 643eb57 builds those files.
- Commit 643eb57 (11:13 to 14:25 UTC) gave the same four verdicts and
  figures as above and passed every own check, but ran the three top runs
  side by side at six cores each, and the machine's 47 GB ran out at
  13:18 UTC: the kernel ended the ECO b top's run (given the highest OOM
  score, so that the base top's run would go on) after 14 passed checks,
  with no verdict. A rerun of it on that build was lost when the session
  ended. Commit 247804e then limited `make signoff` to two top runs at a
  time; in this run the machine's used memory peaked at 39.5 GB (17:06 UTC,
  two top runs and a trial's partition run side by side).
