name,figure,value
nmp_rank,bench_lanes,16
nmp_rank,bench_module_gbps,130.45
nmp_rank,bench_module_gbps_avg,117.24
nmp_rank,cell_area_um2,8740.21
nmp_rank,core_area_um2,20603.3
nmp_rank,die_area_um2,21228.5
nmp_rank,excepted_endpoints,0
nmp_rank,exceptions,4
nmp_rank,hold_slack_ns,0.002487
nmp_rank,period_ns,0.952
nmp_rank,power_mw,126.221
nmp_rank,setup_slack_ns,0.020345
nmp_rank,synth_cells,45913
nmp_rank,timed_endpoints,43932
nmp_rank,wire_length_um,378771
nmp_top,bench_lanes,16
nmp_top,bench_module_gbps,130.45
nmp_top,bench_module_gbps_avg,117.24
nmp_top,cell_area_um2,8952.21
nmp_top,core_area_um2,144795
nmp_top,die_area_um2,144804
nmp_top,excepted_endpoints,35
nmp_top,exceptions,7
nmp_top,gbps_per_lane,8.15312
nmp_top,hold_slack_ns,0.000991
nmp_top,max_delays_ns,0.952
nmp_top,period_ns,0.952
nmp_top,power_mw,577.229
nmp_top,setup_slack_ns,0.031879
nmp_top,synth_cells,35241
nmp_top,timed_endpoints,58470
nmp_top,wire_length_um,728868
