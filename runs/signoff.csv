name,figure,value
hmp_level_engine,cell_area_um2,22863.5
hmp_level_engine,core_area_um2,29075.4
hmp_level_engine,die_area_um2,29445.8
hmp_level_engine,excepted_endpoints,0
hmp_level_engine,exceptions,4
hmp_level_engine,hold_slack_ns,0.00961
hmp_level_engine,period_ns,1
hmp_level_engine,power_mw,22.9898
hmp_level_engine,setup_slack_ns,0.003317
hmp_level_engine,synth_cells,86656
hmp_level_engine,timed_endpoints,155524
hmp_level_engine,wire_length_um,1.30867e+06
hmp_slice,cell_area_um2,2484.96
hmp_slice,core_area_um2,8689.45
hmp_slice,die_area_um2,8893.22
hmp_slice,excepted_endpoints,0
hmp_slice,exceptions,4
hmp_slice,hold_slack_ns,0.016975
hmp_slice,period_ns,1
hmp_slice,power_mw,28.2934
hmp_slice,setup_slack_ns,0.046509
hmp_slice,synth_cells,9684
hmp_slice,timed_endpoints,16886
hmp_slice,wire_length_um,109155
hmp_top,bench_merge_lanes,8
hmp_top,bench_row_cycles,512
hmp_top,bench_row_cycles_staggered,512
hmp_top,cell_area_um2,1752.56
hmp_top,core_area_um2,82095.9
hmp_top,die_area_um2,83369.6
hmp_top,excepted_endpoints,124
hmp_top,exceptions,10
hmp_top,hold_slack_ns,0.014023
hmp_top,max_delays_ns,1
hmp_top,outline_aspect,1.56075
hmp_top,period_ns,1
hmp_top,power_mw,147.816
hmp_top,row_cycles_at_eight_lanes,512
hmp_top,setup_slack_ns,0.03337
hmp_top,synth_cells,5915
hmp_top,timed_endpoints,12528
hmp_top,wire_length_um,373184
