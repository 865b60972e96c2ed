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
24     1200   126.24 to 129.03   127.65  116.65 to 118.02
40     100    126.62 to 128.61   127.67  115.74 to 117.04
All    1300   126.24 to 129.03   127.66  115.74 to 118.02
====== ====== ================== ======= ==================

All 1300 runs: 126.24 to 129.03 GB/s (7.89 to 8.06 a lane), 3.7 to 5.8% short of the goal; 1300 of 1300 below it. Lowest five:

- 126.24 GB/s at tRL 24, seed 980
- 126.34 GB/s at tRL 24, seed 576
- 126.35 GB/s at tRL 24, seed 33
- 126.37 GB/s at tRL 24, seed 211
- 126.37 GB/s at tRL 24, seed 431

Stated range: 125 to 130 GB/s between refreshes (7.81 to 8.12 a lane, 3.0 to 6.7% short of the goal) and 115 to 119 GB/s over whole intervals, in whole GB/s around every run and 5 standard deviations either side of each tRL's mean.

8 lanes, goal 67.0 GB/s
-----------------------

====== ====== ================== ======= ==================
tRL    Seeds  Between refreshes  Mean    Whole intervals
====== ====== ================== ======= ==================
24     1200    62.30 to  64.05    63.26   58.93 to  59.71
40     100     62.62 to  63.90    63.27   58.44 to  59.21
All    1300    62.30 to  64.05    63.26   58.44 to  59.71
====== ====== ================== ======= ==================

All 1300 runs: 62.30 to 64.05 GB/s (7.79 to 8.01 a lane), 4.4 to 7.0% short of the goal; 1300 of 1300 below it. Lowest five:

- 62.30 GB/s at tRL 24, seed 115
- 62.37 GB/s at tRL 24, seed 373
- 62.44 GB/s at tRL 24, seed 841
- 62.49 GB/s at tRL 24, seed 103
- 62.50 GB/s at tRL 24, seed 679

Stated range: 61 to 65 GB/s between refreshes (7.62 to 8.12 a lane, 3.0 to 9.0% short of the goal) and 58 to 60 GB/s over whole intervals, in whole GB/s around every run and 5 standard deviations either side of each tRL's mean.

