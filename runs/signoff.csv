name,figure,value
hmp_level_engine,cell_area_um2,22115.2
hmp_level_engine,core_area_um2,28983.2
hmp_level_engine,die_area_um2,29353
hmp_level_engine,excepted_endpoints,0
hmp_level_engine,exceptions,4
hmp_level_engine,hold_slack_ns,0.004258
hmp_level_engine,period_ns,1
hmp_level_engine,power_mw,22.5151
hmp_level_engine,setup_slack_ns,0.018177
hmp_level_engine,synth_cells,86230
hmp_level_engine,timed_endpoints,155544
hmp_level_engine,wire_length_um,1.32807e+06
hmp_slice,cell_area_um2,2195.82
hmp_slice,core_area_um2,8683.82
hmp_slice,die_area_um2,8887.53
hmp_slice,excepted_endpoints,0
hmp_slice,exceptions,4
hmp_slice,hold_slack_ns,0.006467
hmp_slice,period_ns,1
hmp_slice,power_mw,27.7216
hmp_slice,setup_slack_ns,0.053293
hmp_slice,synth_cells,9651
hmp_slice,timed_endpoints,16882
hmp_slice,wire_length_um,103143
hmp_top,bench_merge_lanes,8
hmp_top,bench_row_cycles,512
hmp_top,bench_row_cycles_staggered,512
hmp_top,cell_area_um2,1627.67
hmp_top,core_area_um2,82009.4
hmp_top,die_area_um2,83282.2
hmp_top,excepted_endpoints,124
hmp_top,exceptions,10
hmp_top,hold_slack_ns,0.013017
hmp_top,max_delays_ns,1
hmp_top,outline_aspect,1.55911
hmp_top,period_ns,1
hmp_top,power_mw,144.641
hmp_top,row_cycles_at_eight_lanes,512
hmp_top,setup_slack_ns,0.078129
hmp_top,synth_cells,5916
hmp_top,timed_endpoints,12532
hmp_top,wire_length_um,374603
