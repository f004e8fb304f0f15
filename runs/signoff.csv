name,figure,value
hmp_level_engine,bench_merge_lanes,8
hmp_level_engine,bench_row_cycles,512
hmp_level_engine,bench_row_cycles_staggered,512
hmp_level_engine,cell_area_um2,22774.6
hmp_level_engine,core_area_um2,29075.4
hmp_level_engine,die_area_um2,29445.8
hmp_level_engine,excepted_endpoints,0
hmp_level_engine,exceptions,4
hmp_level_engine,hold_slack_ns,0.007967
hmp_level_engine,period_ns,1
hmp_level_engine,power_mw,24.4148
hmp_level_engine,setup_slack_ns,0.024904
hmp_level_engine,synth_cells,86578
hmp_level_engine,timed_endpoints,155524
hmp_level_engine,wire_length_um,1.2619e+06
hmp_slice,bench_merge_lanes,8
hmp_slice,bench_row_cycles,512
hmp_slice,bench_row_cycles_staggered,512
hmp_slice,cell_area_um2,2499.27
hmp_slice,core_area_um2,8689.45
hmp_slice,die_area_um2,8893.22
hmp_slice,excepted_endpoints,0
hmp_slice,exceptions,4
hmp_slice,hold_slack_ns,0.019067
hmp_slice,period_ns,1
hmp_slice,power_mw,30.6399
hmp_slice,setup_slack_ns,0.04322
hmp_slice,synth_cells,9684
hmp_slice,timed_endpoints,16886
hmp_slice,wire_length_um,108692
hmp_top,bench_merge_lanes,8
hmp_top,bench_row_cycles,512
hmp_top,bench_row_cycles_staggered,512
hmp_top,cell_area_um2,1737.75
hmp_top,core_area_um2,82095.9
hmp_top,die_area_um2,83369.6
hmp_top,excepted_endpoints,124
hmp_top,exceptions,10
hmp_top,hold_slack_ns,0.014487
hmp_top,max_delays_ns,1
hmp_top,outline_aspect,1.56075
hmp_top,period_ns,1
hmp_top,power_mw,159.117
hmp_top,row_cycles_at_eight_lanes,512
hmp_top,setup_slack_ns,0.013174
hmp_top,synth_cells,5915
hmp_top,timed_endpoints,12528
hmp_top,wire_length_um,433518
