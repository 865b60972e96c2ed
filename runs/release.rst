Release 1.0: make signoff from a clean checkout
===============================================

.. default-role:: literal

`make signoff` builds the base and both ECO revisions from the sources,
runs the sign-off command on the five configurations with `--record`, and
runs every own check (`scripts/signoff.sh`). This record is its run at
commit 643eb57: a fresh clone in an empty folder, `build/` linked to an
empty folder, `SIGNOFF_JOBS=6 make signoff`, started at 11:13 UTC.

Builds
------

Every build step passed; from the first synthesis to the last ECO top took
22 minutes (layout steps at 8 threads on cores 0 to 7, ECO steps at 4 on
cores 0 to 3). The five final DEFs and both partitions' fast views are
byte for byte those of the working build from which the earlier figures
came (SHA-256 equal), so the layouts of commit 6ac7625 and the ECO layouts
of commit 7721fc7 rebuild exactly from the committed files.

Sign-off runs
-------------

================= ============== ========== ========= ========================
Configuration     Verdict        Setup (SS) Hold      Other figures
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
`nmp_top_eco_b`   ended by the   n/a        n/a       see below
                  kernel
================= ============== ========== ========= ========================

The partition's run is its first whole run with its own bench
(`tb/rank`) as an extra bench; it passed every check, and the mutant
figures are 100% and 100% with that bench, 96.7% and 95.0% by the
design's bench alone (the sign-off command's note: the design's own bench
is what binds at a release). The top's only open item is the throughput
goal of `signoff/pending` (`gbps_per_lane` 7.9525 against 8.375).

Partition, from `build/logs/signoff_nmp_rank.log`::

    PASS  slack        36 of 36 items passed, 461 s
    PASS  bench        15 of 15 items passed, 2838 s
    PASS  drc          3 of 3 items passed, 3797 s
    PASS  mutants      2 of 2 items passed, 3911 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS nmp_rank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top, from `build/logs/signoff_nmp_top.log` (96 minutes)::

    PASS  slack        36 of 36 items passed, 2005 s
    PASS  ir           2 of 2 items passed, 3057 s
    PASS  mutants      2 of 2 items passed, 4867 s
    PASS  drc          3 of 3 items passed, 5765 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail gbps_per_lane: 7.9525 (at least 8.375) [open: 127.24 GB/s at 16 lanes ...]
    SIGNOFF OPEN nmp_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

ECO a partition, from `build/logs/signoff_nmp_rank_eco_a.log`::

    PASS  frozen       7 of 7 items passed, 154 s
    PASS  slack        36 of 36 items passed, 313 s
    PASS  drc          3 of 3 items passed, 4262 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS nmp_rank_eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

ECO a top, from `build/logs/signoff_nmp_top_eco_a.log` (105 minutes)::

    PASS  frozen       6 of 6 items passed, 251 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  mutants      2 of 2 items passed, 5548 s
    PASS  drc          3 of 3 items passed, 6282 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail gbps_per_lane: 7.9525 (at least 8.375) [open: the same miss as nmp_top's row ...]
    SIGNOFF OPEN nmp_top_eco_a (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record

The ECO b top
-------------

The three top runs went side by side at six cores each, and the machine's
47 GB ran out at 13:18 UTC: the kernel ended the ECO b top's run (its
process had been given the highest OOM score of the three, so that the
base top's run would be the last one ended). Its log stops after 14
passed checks with no verdict, so `make signoff` counts it as a failed
run. Its rerun on the same build (`signoff run signoff/nmp_top_eco_b.toml
-j 6 --record`, from 13:52 UTC) had passed 18 checks by 15:08 UTC, when
this record was written, slack among them (setup +36.5 ps at SS, hold +4.0 ps at FF by
its timing reports), and was still running.
`scripts/signoff.sh` now starts the ECO b top's run only after the base
top's has ended, so that at most two top runs go side by side.

Own checks
----------

Every own check that ran passed: on the base, scan shift, four-state,
SLVT share, clock figures (both levels), the M4 check, the pick loop and
flat timing (setup +18.8 ps at SS, hold +3.4 ps at FF, every mode and
corner, 0 failing ends); on ECO a, the same plus the equivalence checker at both levels
(EQUIVALENT); on ECO b, the same at the top, with the equivalence checker saying EQUIVALENT.
The ECO b flat timing read the netlist and parasitics of that rerun, which
had written them by then. `make signoff` ended at 14:25 UTC with exit
status 2 (3 h 12 min), failing only on the missing ECO b top verdict.

The lock check of each run says not applicable in the clone, which has no
lock folder beside it; `signoff lock` in the working tree says LOCK PASS
(0 of 2 locked files missing or changed).

Hand-off
--------

`make handoff-all` wrote the 22 files of each revision (GDS, LEF, netlist,
Liberty and SPEF at SS, TT and FF, and the constraints of both modes, at
both levels) and their list.

Earlier attempts at this run
----------------------------

Two clean-checkout runs before this one did not finish, both from faults
of the script, not of the design:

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
