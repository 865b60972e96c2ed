Runs
====

.. default-role:: literal

Each row is a run that decided something. Slack is the flow's own timing at
the stage reached, by the sign-off constraints on extracted wires once
routed, unless the row says sign-off or flat. Area is the standard-cell
area or utilization that the run gave.

============================== ======== ========= ======== ======== ======== ========== ========== ===============
Run                            Commit   Stage     WNS (ps) TNS (ps) Hold     Overflow   Router DRC Area
============================== ======== ========= ======== ======== ======== ========== ========== ===============
rank, first placement          3251093  placed    +15.2    0        n/a      n/a        n/a        60.8% of core
rank, floorplan walls          769ecb0  routed    +51.4    0        -28.2    none       0          62.1%, 54,497
rank, hold margin 45 ps        769ecb0  routed    +7.3     0        +27.8    none       0          69.6%, 73,376
rank, SRAM hold margin         6691f56  routed    +22.7    0        +13.8    none       0          64.5%, 59,768
top, stand-in abstract         a191e50  placed    -158.5   -15,200  n/a      17,042     n/a        23% of band
top, partition views           c35b5f8  routed    +36.4    0        +9.6     none       0          67.5%, 54,471
bench workload                 91103fc  RTL       n/a      n/a      n/a      n/a        n/a        n/a
rank, registered idle phases   0c5f208  routed    +16.2    0        +13.2    none       0          64.5%, 59,548
top, on those views            0c5f208  routed    +15.5    0        +5.5     none       0          67.7%, 57,432
top, flat on those views       0c5f208  flat      -59.6    -273     -29.3    n/a        n/a        n/a
top, views from sign-off RC    2a0f089  flat      +26.0    0        +6.9     n/a        n/a        n/a
rank, final layout             4d737dc  routed    +13.8    0        +10.6    none       0          64.2%, 59,031
top, final layout              d72064a  routed    +32.7    0        +15.1    none       0          67.8%, 61,424
top, flat on the final views   d72064a  flat      +20.3    0        +10.7    n/a        n/a        n/a
rank, after the freeze         a5dfd62  routed    +11.7    0        -0.7     none       0          64.7%, 59,990
rank, whole run after freeze   fcdef13  sign-off  +20.3    0        +2.5     n/a        0          65.2%, 59,990
top, after the freeze          fcdef13  routed    +26.6    0        +5.8     none       0          67.5%, 57,027
top, whole run after freeze    19768ec  sign-off  +31.9    0        +1.0     n/a        0          67.5%, 57,027
rank, legal SRAM pads          64c2c9f  routed    n/a      n/a      n/a      1,082      4          n/a
rank, gaps cut, cells padded   64c2c9f  routed    +15.7    0        +8.4     774        0          64.7%, 59,922
rank, leaf moves               a2f6da1  routed    +7.7     0        +13.4    n/a        0          64.7%
rank, tRL change               2a6e0d0  routed    n/a      n/a      n/a      1,781      207        n/a
rank, strip and mouths cut     6ac7625  routed    +11.1    0        +14.0    39         0          64.7%, 60,308
top, on those views            6ac7625  routed    +28.5    0        +4.5     none       0          67.3%, 53,222
rank, whole run                f733096  sign-off  +19.4    0        +12.5    n/a        0          64.7%, 60,308
top, whole run                 dbe6673  sign-off  +36.4      0        +10.0       n/a        0          67.3%, 53,222
cap trial, placed              2a6e0d0  placed    +120.2   n/a      n/a      n/a        n/a        46,991 synth.
bench workload, settled        6a84e0a  RTL       n/a      n/a      n/a      n/a        n/a        n/a
ECO a, patch nets only         ff94997  routed    n/a      n/a      n/a      n/a        179        n/a
ECO a, every signal net        7721fc7  routed    -40.8    n/a      n/a      none       0          64.9%, 60,586
ECO a, threshold swaps         7721fc7  routed    +10.1    0        +8.9     none       0          64.9%, 60,586
ECO b, its nets only           7721fc7  routed    +28.6    0        +1.6     none       0          67.3%, 53,271
ECO a top, hold buffers        499f8cd  routed    +28.5    0        +11.0    none       0          67.3%, 53,232
ECO b on the ECO a top         499f8cd  routed    +28.6    0        +10.9    none       0          67.3%, 53,283
release, partition             de3c53d  sign-off  +19.4    0        +12.5    n/a        0          65.2%, 60,308
release, top                   de3c53d  sign-off  +36.4    0        +10.0    n/a        0          67.6%, 53,222
release, ECO a partition       de3c53d  sign-off  +18.9    0        +8.8     n/a        0          65.4%, 60,586
release, ECO a top             de3c53d  sign-off  +36.4    0        +3.8     n/a        0          67.6%, 53,232
release, ECO b top             de3c53d  sign-off  +36.5    0        +4.0     n/a        0          67.6%, 53,283
ECO a held wires, routed       c4f5f61  routed    -104.8   n/a      n/a      none       0          n/a
ECO a held wires, swaps        c4f5f61  routed    +3.1     n/a      n/a      none       0          n/a
ECO a held wires, partition    c4f5f61  sign-off  +19.4    0        +12.2    n/a        0          65.3%, 60,557
release 1.1, partition         496f621  sign-off  +19.4    0        +12.5    n/a        0          65.2%, 60,308
release 1.1, top               496f621  sign-off  +36.4    0        +10.0    n/a        0          67.6%, 53,222
release 1.1, ECO a partition   496f621  sign-off  +19.4    0        +12.2    n/a        0          65.3%, 60,557
release 1.1, ECO a top         496f621  sign-off  +36.4    0        +10.0    n/a        0          67.6%, 53,230
release 1.1, ECO b top         496f621  sign-off  +36.5    0        +10.0    n/a        0          67.6%, 53,281
bench workload, 8 lanes        f3864f0  RTL       n/a      n/a      n/a      n/a        n/a        n/a
clock offset, three tops       f3864f0  sign-off  +36.4    0        +10.0    n/a        n/a        n/a
============================== ======== ========= ======== ======== ======== ========== ========== ===============

The bench's workload run at commit 91103fc gave 130.45 GB/s between
refreshes and 117.24 GB/s over whole refresh intervals.

Records:

- `rank-floorplan.rst`: routing gaps in the partial-sum columns, and the
  SRAM clock buffers.
- `rank-hold.rst`: hold at the SRAM inputs after extraction.
- `top-route.rst`: the top's first runs, its long paths, and routing over
  the partitions.
- `bench-workload.rst`: the throughput miss and its cause.
- `after-freeze.rst`: the refresh window, the bench's apply timing, and the
  top's scan gates, SRAM clock buffers and M9 straps, by partial runs.
- `first-pass.rst`: the whole sign-off runs of both levels, the fixes they
  called for, and the own checks on the final layouts.
- `after-freeze.rst` also holds the CI misses of commit 318ef0c, the trials
  of more input hold at the partition, and the top's `test_mode` fix.
- `second-pass.rst`: the whole runs of both levels on the layouts after
  the freeze, and the own checks on them.

- `closure.rst`: the SRAM supply pads, the router markers at the west
  partial-sum column, a register across a macro from its clock leaf, and
  the flow's timing against sign-off, with the whole runs after the tRL
  change.
- `starvation-trial.rst`: the trial of ECO a's cap on the base, and the
  pick loop's bar.
- `eco-a.rst` and `eco-b.rst`: the two ECOs on the routed bases, their
  routing attempts, instances, timing, equivalence and sign-off.
- `release.rst`: releases 1.1 (commit 496f621) and 1.0 (commit
  de3c53d), each one `make signoff` from a clean checkout: five sign-off
  runs, every own check and the hand-off views, with the three earlier
  attempts at release 1.0 (two stopped by the script's faults, one that
  lost the ECO b top's run for lack of memory).
- `eco-a.rst` also holds ECO a's earlier layout, which freed every signal
  wire and shipped in release 1.0, and the held-wire route's trial runs.
- `bench-workload.rst`, section Eight lanes: the 8-lane rate against its
  target, and what holds it below.
- `clock-offset.rst`: how far the edges of `s_axi_aclk` and `clk` may lie
  apart at the pins, from the sign-off timing of the three tops.
- `throughput-seeds.rst` and `throughput-seeds.csv`: the workload's rate
  over 1,300 runs a lane build (seeds and read latencies), with the range
  that the documents state, written by
  `scripts/throughput_seeds.py`; `bench-workload.rst`, section Seeds and
  read latencies, records the run.

The cap trial's slack is the pick loop's alone (paths from the ready
registers), with ideal clocks. The settled-window workload gave 127.24 GB/s at seed 1
(``bench-workload.rst``).

`eco_a_cells.png` and `eco_b_cells.png` show each ECO's patch cells in red
among the frozen cells, drawn from the revision's DEF by
`scripts/eco_picture.py` (repair buffers, which the router named, are not
marked), from release 1.1's layouts (`--prefix eco_a_` with the six new
flops at the partition; `--prefix eco_b_` with its three flops, the
partition's LEF and `--pixel 0.25` at the top). ECO b's red cells are
where they were in release 1.0's picture; only three grey pixels, at the
south edge, differ.

`nmp_rank_route.png` and `nmp_top_route.png` are the final partition and
top (both built at commit 6ac7625), drawn by `make image-rank STAGE=6_final` and
`make image-top STAGE=6_final`.
