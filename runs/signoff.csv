name,figure,value
nmp_rank,bench_lanes,16
nmp_rank,bench_module_gbps,127.24
nmp_rank,bench_module_gbps_avg,117.24
nmp_rank,cell_area_um2,8743.06
nmp_rank,core_area_um2,20603.3
nmp_rank,die_area_um2,21228.5
nmp_rank,excepted_endpoints,0
nmp_rank,exceptions,4
nmp_rank,hold_slack_ns,0.012457
nmp_rank,period_ns,0.952
nmp_rank,power_mw,126.254
nmp_rank,setup_slack_ns,0.019424
nmp_rank,synth_cells,46199
nmp_rank,timed_endpoints,43956
nmp_rank,wire_length_um,368189
nmp_rank_eco_a,bench_lanes,16
nmp_rank_eco_a,bench_module_gbps,127.24
nmp_rank_eco_a,bench_module_gbps_avg,117.21
nmp_rank_eco_a,cell_area_um2,8771.79
nmp_rank_eco_a,core_area_um2,20603.3
nmp_rank_eco_a,die_area_um2,21228.5
nmp_rank_eco_a,excepted_endpoints,0
nmp_rank_eco_a,exceptions,4
nmp_rank_eco_a,hold_slack_ns,0.012208
nmp_rank_eco_a,period_ns,0.952
nmp_rank_eco_a,power_mw,126.299
nmp_rank_eco_a,setup_slack_ns,0.019424
nmp_rank_eco_a,synth_cells,46977
nmp_rank_eco_a,timed_endpoints,43980
nmp_rank_eco_a,wire_length_um,375379
nmp_top,bench_lanes,16
nmp_top,bench_module_gbps,127.24
nmp_top,bench_module_gbps_avg,117.24
nmp_top,cell_area_um2,8648.62
nmp_top,core_area_um2,144795
nmp_top,die_area_um2,144804
nmp_top,excepted_endpoints,35
nmp_top,exceptions,7
nmp_top,gbps_per_lane,7.9525
nmp_top,hold_slack_ns,0.009955
nmp_top,max_delays_ns,0.952
nmp_top,period_ns,0.952
nmp_top,power_mw,577.284
nmp_top,setup_slack_ns,0.036355
nmp_top,synth_cells,34332
nmp_top,timed_endpoints,58470
nmp_top,wire_length_um,723294
nmp_top_eco_a,bench_lanes,16
nmp_top_eco_a,bench_module_gbps,127.24
nmp_top_eco_a,bench_module_gbps_avg,117.21
nmp_top_eco_a,cell_area_um2,8649.21
nmp_top_eco_a,core_area_um2,144795
nmp_top_eco_a,die_area_um2,144804
nmp_top_eco_a,excepted_endpoints,35
nmp_top_eco_a,exceptions,7
nmp_top_eco_a,gbps_per_lane,7.9525
nmp_top_eco_a,hold_slack_ns,0.009955
nmp_top_eco_a,max_delays_ns,0.952
nmp_top_eco_a,period_ns,0.952
nmp_top_eco_a,power_mw,577.479
nmp_top_eco_a,setup_slack_ns,0.036355
nmp_top_eco_a,synth_cells,34332
nmp_top_eco_a,timed_endpoints,58470
nmp_top_eco_a,wire_length_um,723308
nmp_top_eco_b,bench_lanes,16
nmp_top_eco_b,bench_module_gbps,127.24
nmp_top_eco_b,bench_module_gbps_avg,117.21
nmp_top_eco_b,cell_area_um2,8654.38
nmp_top_eco_b,core_area_um2,144795
nmp_top_eco_b,die_area_um2,144804
nmp_top_eco_b,excepted_endpoints,35
nmp_top_eco_b,exceptions,7
nmp_top_eco_b,gbps_per_lane,7.9525
nmp_top_eco_b,hold_slack_ns,0.010023
nmp_top_eco_b,max_delays_ns,0.952
nmp_top_eco_b,period_ns,0.952
nmp_top_eco_b,power_mw,577.488
nmp_top_eco_b,setup_slack_ns,0.036451
nmp_top_eco_b,synth_cells,35346
nmp_top_eco_b,timed_endpoints,58484
nmp_top_eco_b,wire_length_um,725252
