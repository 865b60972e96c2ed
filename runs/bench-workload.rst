Workload throughput: the drain takes lane cycles
================================================

The bench's workload run (``+test=workload``: bags of 64 indices of
128-element rows spread over ranks, bank groups and banks, DDR5-8400 timing)
on the RTL of commit e5200ea, through the sign-off command's bench check
(``signoff run signoff/nmp_top.toml --only lock,design,bench``)::

   PASS  bench        15 of 15 items passed, 229 s
   figures: bench_lanes=16 bench_module_gbps=130.45 bench_module_gbps_avg=117.24

The locked goal ``gbps_per_lane`` needs 8.375, and the run gives
130.45 / 16 = 8.15. A probe of each partition over the measured window gave:

========================================== ======= ======= ======= =======
Per partition, 2,000-cycle window          Rank 0  Rank 1  Rank 2  Rank 3
========================================== ======= ======= ======= =======
READs issued, of 1,000 slots               977     964     977     960
READ slots lost to tag room                27      72      46      79
Lane cycles issued, of 2,000               1925    1898    1922    1892
Lane cycles taken by the drain             53      83      76      83
Lane holds for the partial-sum loop        4       19      2       25
========================================== ======= ======= ======= =======

At 16 lanes the partial-sum read port is busy in every cycle in which a beat
adds to a written word. A bag of 16 rows per partition needs 120 such reads
and 8 drain reads every 128 cycles, and the only read-free cycles are the
8 first-touch beats of the next bag's first row. The top pulls a partial only
once all four partitions report the bag finished, 40 to 50 cycles after those
free cycles have passed, so most drain reads wait their 8 cycles and then take
a lane cycle. The return buffer then backs up, and the scheduler loses READ
slots for lack of tag room. The DRAM side and the host stimulus are not the
limit (``idx_valid`` high in 99.2% of cycles, no wait on ``ix_ready``).

Longer drain waits were tried in a scratch copy (seed 1): 16 cycles gave
132.67 GB/s, 24 gave 133.83 and 32 gave 134.15, but from 32 up the drain
holds bag IDs so long that dispatch stalls on busy bags, and the average over
refresh intervals falls (119.70 at 32, about 108 from 64 up). At 32 seed 2
missed the goal. None of these was taken into the design.

A second attempt let ``reduce`` pull each partition of the head bag as soon
as that partition reports the bag done, instead of waiting for all four (a
patch on commit 9fd9d25, not taken). The pulls then reached the partitions 5
to 9 cycles after ``ps_done``, and all eleven runs passed, but the rate did
not move:

====== ================== ================== ====================
Seed   module_gbps before module_gbps after  Steady rate, after
====== ================== ================== ====================
1      130.45             130.34             0.958 to 0.961
2      130.72             130.42             0.958 to 0.963
3      130.82             129.90             0.955 to 0.963
4      129.63             129.63             0.954 to 0.960
====== ================== ================== ====================

A probe of ``ps_done``, the pulls and the drain showed why: of about 430
read-free cycles per partition between cycles 2,000 and 10,000, about 55% fall
within the 60 cycles before ``ps_done`` rises, because the next bag's
first-touch beats interleave with the finishing bag's last rows. Only about 20
per partition fall within 6 cycles after it. So no pull from the top, and no
buffer filled when a bag is done locally, can reach them. The drain needs a
port of its own time: read-free cycles after the bag finishes, or a way to
read a finished word while its last beats are still arriving.

The window that the bench measures starts about 600 cycles after the first
packet, while the return buffer and queues are still filling; a window later
in the run reads about 1.5% lower (about 128.5 GB/s). The miss stands in
``signoff/pending``. The fix is in the architecture: the drain must be able to
use the next bag's first-touch cycles, either by reading a finished bag into
a buffer as soon as it is done locally (8 words of 512 bits a partition) or
by letting the top send its pull when a bag closes. Either change goes
through the design review first.

Third attempt: last-beat capture (not built)
--------------------------------------------

The third attempt removed the drain's reads instead of moving them: the
final sum of each partial-sum word is formed in stage 5 of the
read-add-write loop, so the READ that carries a bag's last contribution to
a burst offset is marked, and its two beats' sums go into the drain's two
slots and on to the top instead of back to the memory. Words that miss a
slot are read back as today. The partition side was built in scratch
copies of the RTL of commit 75cef0f, with the top's acceptance modelled as
a slot that empties a set number of cycles after capture (the top was not
changed). Workload run, window as the bench picked it then:

The columns give the cycles after capture at which a slot is free again
(the offer made when the marked beat issues gives about 3 to 4), in GB/s:

====== ======== ========= ========= ========= ===================
Seed   Base     Freed at  Freed at  Freed at  Drain with a read
                4         6         8         port of its own
====== ======== ========= ========= ========= ===================
1      130.45   134.15    134.15    133.50    134.15
2      130.72   133.98                        133.98
3      130.82   133.95                        133.95
4      129.63   133.34    133.34    132.76    133.34
====== ======== ========= ========= ========= ===================

With capture the drain no longer limits the rate, which equals that of a
drain with its own read port. That ceiling reaches 134.0 GB/s at seed 1
only. At seeds 2 to 4 the READ slots lost in the window fall where a rank's
index queue is empty (seed 4, rank 2: empty in 240 of 2,000 cycles, 44 of
50 lost slots), so the index supply early in the run limits them, not the
drain. A two-port staging store did not change this (133.41 at seed 4).

The change went to a review that worked it through the Specification and
Interface as edited for it (findings D1 to D10 in the design review). The
partition side held in every case worked, but the top's side was never
built, and two faults would lose a word and stall a bag ID: the grant can
reach a partition without hop registers before the capture (D4), and
read-back has no slot or offer reservation (D5). The rate claims rest on
the modelled top (D1). The change was therefore not taken into the RTL,
and the goal stays listed in ``signoff/pending`` with the base figure and
these two limits: the drain's lane cycles, and index supply at the start
of the measured window.

Small bags. The small_bags figure measured 1,500 cycles from 400 cycles
after the first result, while the 16 bag IDs were still filling. Over
longer windows (3,000 to 9,000 cycles after the first packet, one refresh
a rank) the same RTL gave 62.6% of the module rate at 24 indices and 28.5%
at 8. At 8 indices the result buffer's read port binds, as the
Specification derives (N / 24 of the module rate below 24 indices; the
port was busy in 89% of cycles). At 24 indices the drain binds: each
partial takes up to 72 cycles at full lane load, so ``reduce`` finishes a
bag every 71 cycles, bag IDs stay busy and dispatch stalls on them. With a
drain of its own read port the same window gave 87.8%, the refresh share,
at 24, 32 and 48 indices.

Settled window
--------------

The window that the workload run measures now starts 1,200 cycles after
every rank has returned its first read data, and after a refresh inside it
1,200 cycles after tRFC, because for about 1,000 cycles after reading
starts, and again after each refresh, the partitions work through queued
bags ahead of their drains at nearly one beat a cycle. The figure falls by
about 2% (bench of commit 2a6e0d0 with the new window; the average over
whole refresh intervals does not move):

====== =============== ============== ================
Seed   Earlier window  Settled window Whole intervals
====== =============== ============== ================
1      130.45          127.24         117.24
2      130.72          127.87         117.40
3      130.82          128.10         117.45
4      129.63          127.87         117.05
====== =============== ============== ================

The probe figures of the third attempt above were taken in the earlier
window.

Eight lanes
-----------

The workload run on the 8-lane build (``make bench-lanes8``, RTL of commit
f3864f0, the layouts' RTL) reads, in the settled window:

====== ================ ================ ======================
Seed   8 lanes (GB/s)   A lane (GB/s)    Separation in READs
                                         (scratch, GB/s)
====== ================ ================ ======================
1      63.14            7.89             65.33
2      63.11            7.89             65.75
3      63.43            7.93             65.51
4      63.41            7.93             65.55
====== ================ ================ ======================

The target at 8 lanes is 67.0 GB/s (8.375 a lane), so every seed misses by
5.3 to 5.8%. A probe of each partition's lane feed over cycles 2,000 to
4,000, the 2,000 cycles nearest the window, counted the cycles in which no
part was issued:

=================================== ================== ==================
Lane cycles lost, of 2,000          8 lanes, seeds 1-4 16 lanes, seeds 1-4
=================================== ================== ==================
Drain urgent (the drain takes the   34 to 59           58 to 98
read port)
Held for the partial-sum loop       39 to 108          10 to 39
No beat in the return buffer        0                  0
=================================== ================== ==================

The loop holds are the larger loss at 8 lanes. The scheduler keeps two
READs of one bag and burst offset 6 cycles apart, three READ slots at 16
lanes, where a READ's two beats pass the lanes in two cycles. At 8 lanes
they take four, the return buffer stays full, and READs leave one in four
cycles or slower as tag room frees, so the 6 cycles have passed by the next
READ slot. Two READs of one partial-sum word then reach the lanes back to
back, and the second beat's first part waits two cycles for the first's
write-back.

A scratch copy counted the separation in READs instead (one READ between
at 8 lanes, two at 16, with no expiry) and switched off the bench's two
checks of the 6-cycle rule. At 8 lanes the holds fell to 0 and the rate
rose to 65.33 to 65.75 GB/s, still below 67.0, with the drain's 35 to 61
lane cycles left. At 16 lanes it fell to 106.4 to 108.0 GB/s, since the
counted rule holds rows that the cycle rule lets go. Both builds then
stalled for good late in the run (the watchdog found 9 to 31 result rows
outstanding), which is the deadlock of a lone bag that the model checking
found for this rule. No RTL change was taken: a separation that follows the
lane count would need a way out of that deadlock, and the drain would
still hold the 8-lane rate below the target. The miss is listed in
``signoff/pending`` as ``lanes8:workload:module_gbps``, and
``scripts/lanes8_rate.py`` passes it only while that row stands
(``make lanes8-rate-bad`` shows it failing without the row).

Seeds and read latencies
------------------------

``make throughput-seeds`` at commit f04a47f, whose RTL and bench are those
of the layouts (commit c4b398e), ran the workload at seeds 1 to 1,200 with
tRL 24 and at seeds 1 to 100 with tRL 40 (tRDEN two less) on the 16-lane and
the 8-lane builds, 2,600 runs, fourteen at a time, in about six minutes once
the builds stood. All 2,600 ended with ``BENCH PASS``.
``runs/throughput-seeds.rst`` holds the ranges, means, lowest runs and
stated ranges, and ``runs/throughput-seeds.csv`` every run's rates, both
written by ``scripts/throughput_seeds.py``:

=========== ========================= ======================= ==============
Build       Between refreshes (GB/s)  Whole intervals (GB/s)  Short of goal
=========== ========================= ======================= ==============
16 lanes    126.24 to 129.03          115.74 to 118.02        3.7 to 5.8%
8 lanes     62.30 to 64.05            58.44 to 59.71          4.4 to 7.0%
=========== ========================= ======================= ==============

The first 300 runs a build (seeds 1 to 200 with tRL 24, 1 to 100 with tRL
40) repeat the rates of the earlier run of the target at commit c4b398e
run for run, and the further seeds 201 to 1,200 both extend the ranges
(16 lanes: 126.24 at seed 980 and 129.03; 8 lanes: 64.05) and fall near
their earlier lows (8 lanes: 62.37 at seed 373). The extremes of a sample
are therefore not bounds that every seed keeps. The documents state the
rates in whole GB/s around every run and five standard deviations either
side of each read latency's mean (standard deviation 0.45 GB/s at 16 lanes
and 0.28 at 8, tRL 24): 125 to 130 GB/s between refreshes and 115 to 119
over whole intervals at 16 lanes, 61 to 65 and 58 to 60 at 8 lanes. These
hold for the workload's handshake (the host offers a beat in 95% of cycles
with 5% of its index slots empty, ``res_ready`` is high in 90% of cycles,
each index's rank is drawn at random). A host that offers a beat in every
cycle with ``res_ready`` always high and bags spread evenly over the ranks
is not run here; its rates are not recorded.

Every run is below its goal. tRL 40 spreads as tRL 24 does (16 lanes:
126.62 to 128.61 against 126.24 to 129.03; 8 lanes: 62.62 to 63.90
against 62.30 to 64.05). Its whole-interval mean is 0.8 to 0.9% lower
(116.32 against 117.42 GB/s at 16 lanes, 58.84 against 59.31 at 8), about
the 0.8% that 16 more cycles on each side of a refresh would cost in 4,096,
since the last data before a refresh and the first after it come 16 cycles
later (reasoned, not probed). At tRL 24, seeds 1 to 4 give the figures
recorded above (127.24, 127.87, 128.10 and 127.87 GB/s at 16 lanes; 63.14,
63.11, 63.43 and 63.41 at 8), so four seeds sampled only the upper part of
the spread. Without ``+trl`` the workload is unchanged, so the sign-off
command's run still reads 127.24. ``make throughput-seeds-bad`` shows the
summary script stopping, each time with its own message, on a log without
``BENCH PASS``, one without its tRL line, one without the whole-interval
figure, and a single run, which has no spread from which to state a range.
