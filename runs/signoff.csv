name,figure,value
hmp_level_engine,cell_area_um2,22226.2
hmp_level_engine,core_area_um2,28983.2
hmp_level_engine,die_area_um2,29353
hmp_level_engine,excepted_endpoints,0
hmp_level_engine,exceptions,4
hmp_level_engine,hold_slack_ns,0.004915
hmp_level_engine,period_ns,1
hmp_level_engine,power_mw,22.5166
hmp_level_engine,setup_slack_ns,0.015903
hmp_level_engine,synth_cells,86230
hmp_level_engine,timed_endpoints,155544
hmp_level_engine,wire_length_um,1.31982e+06
hmp_slice,cell_area_um2,2212.15
hmp_slice,core_area_um2,8683.82
hmp_slice,die_area_um2,8887.53
hmp_slice,excepted_endpoints,0
hmp_slice,exceptions,4
hmp_slice,hold_slack_ns,0.006585
hmp_slice,period_ns,1
hmp_slice,power_mw,27.7122
hmp_slice,setup_slack_ns,0.057205
hmp_slice,synth_cells,9651
hmp_slice,timed_endpoints,16882
hmp_slice,wire_length_um,102127
hmp_top,bench_merge_lanes,8
hmp_top,bench_row_cycles,512
hmp_top,bench_row_cycles_staggered,512
hmp_top,cell_area_um2,1651.04
hmp_top,core_area_um2,82009.4
hmp_top,die_area_um2,83282.2
hmp_top,excepted_endpoints,140
hmp_top,exceptions,10
hmp_top,hold_slack_ns,0.011436
hmp_top,max_delays_ns,1
hmp_top,outline_aspect,1.55911
hmp_top,period_ns,1
hmp_top,power_mw,144.347
hmp_top,row_cycles_at_eight_lanes,512
hmp_top,setup_slack_ns,0.086778
hmp_top,synth_cells,5947
hmp_top,timed_endpoints,12580
hmp_top,wire_length_um,371695
hmp_top_eco,bench_merge_lanes,8
hmp_top_eco,bench_row_cycles,512
hmp_top_eco,bench_row_cycles_staggered,512
hmp_top_eco,cell_area_um2,1642.12
hmp_top_eco,core_area_um2,82009.4
hmp_top_eco,die_area_um2,83282.2
hmp_top_eco,excepted_endpoints,140
hmp_top_eco,exceptions,10
hmp_top_eco,hold_slack_ns,0.011493
hmp_top_eco,max_delays_ns,1
hmp_top_eco,outline_aspect,1.55911
hmp_top_eco,period_ns,1
hmp_top_eco,power_mw,144.51
hmp_top_eco,row_cycles_at_eight_lanes,512
hmp_top_eco,setup_slack_ns,0.064458
hmp_top_eco,synth_cells,6488
hmp_top_eco,timed_endpoints,12536
hmp_top_eco,wire_length_um,374143
