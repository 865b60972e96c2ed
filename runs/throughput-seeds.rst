Workload rate over seeds and read latencies
===========================================

Written by scripts/throughput_seeds.py from the logs of
``make throughput-seeds``. Rates in GB/s across the module, between
refreshes in the settled window and over whole refresh intervals.

16 lanes, goal 134.0 GB/s
-------------------------

====== ====== ================== ======= ==================
tRL    Seeds  Between refreshes  Mean    Whole intervals
====== ====== ================== ======= ==================
24     200    126.35 to 128.54   127.65  116.79 to 118.02
40     100    126.62 to 128.61   127.67  115.74 to 117.04
All    300    126.35 to 128.61   127.66  115.74 to 118.02
====== ====== ================== ======= ==================

All 300 runs: 126.35 to 128.61 GB/s (7.90 to 8.04 a lane), 4.0 to 5.7% short of the goal; 300 of 300 below it. Lowest five:

- 126.35 GB/s at tRL 24, seed 33
- 126.52 GB/s at tRL 24, seed 188
- 126.62 GB/s at tRL 40, seed 5
- 126.69 GB/s at tRL 24, seed 119
- 126.71 GB/s at tRL 24, seed 56

8 lanes, goal 67.0 GB/s
-----------------------

====== ====== ================== ======= ==================
tRL    Seeds  Between refreshes  Mean    Whole intervals
====== ====== ================== ======= ==================
24     200     62.30 to  63.97    63.25   58.94 to  59.67
40     100     62.62 to  63.90    63.27   58.44 to  59.21
All    300     62.30 to  63.97    63.26   58.44 to  59.67
====== ====== ================== ======= ==================

All 300 runs: 62.30 to 63.97 GB/s (7.79 to 8.00 a lane), 4.5 to 7.0% short of the goal; 300 of 300 below it. Lowest five:

- 62.30 GB/s at tRL 24, seed 115
- 62.49 GB/s at tRL 24, seed 103
- 62.54 GB/s at tRL 24, seed 116
- 62.62 GB/s at tRL 40, seed 79
- 62.64 GB/s at tRL 24, seed 48

