name,figure,value
cgra_array,bench_fmas_per_cycle,16
cgra_array,bench_reduction_cycles,325
cgra_array,bench_sustained_end_ns,2786.4
cgra_array,bench_sustained_start_ns,1648.7
cgra_array,cell_area_um2,3420.12
cgra_array,core_area_um2,71067.6
cgra_array,die_area_um2,72262
cgra_array,excepted_endpoints,4824
cgra_array,exceptions,11
cgra_array,hold_slack_ns,0.009607
cgra_array,max_delays_ns,31.111
cgra_array,period_ns,1.111
cgra_array,power_goal_margin_mw,-11.3249
cgra_array,power_mw,116.889
cgra_array,setup_slack_ns,0.107755
cgra_array,synth_cells,15081
cgra_array,timed_endpoints,56268
cgra_array,wire_length_um,326458
cgra_array_1000,bench_fmas_per_cycle,16
cgra_array_1000,bench_reduction_cycles,325
cgra_array_1000,bench_sustained_end_ns,2508
cgra_array_1000,bench_sustained_start_ns,1484
cgra_array_1000,cell_area_um2,3473.6
cgra_array_1000,core_area_um2,71067.6
cgra_array_1000,die_area_um2,72262
cgra_array_1000,excepted_endpoints,4824
cgra_array_1000,exceptions,11
cgra_array_1000,hold_slack_ns,0.010244
cgra_array_1000,max_delays_ns,31
cgra_array_1000,period_ns,1
cgra_array_1000,power_mw,128.157
cgra_array_1000,setup_slack_ns,0.037085
cgra_array_1000,synth_cells,15050
cgra_array_1000,timed_endpoints,56268
cgra_array_1000,wire_length_um,329610
cgra_array_1000_eco,bench_fmas_per_cycle,16
cgra_array_1000_eco,bench_reduction_cycles,325
cgra_array_1000_eco,bench_sustained_end_ns,2508
cgra_array_1000_eco,bench_sustained_start_ns,1484
cgra_array_1000_eco,cell_area_um2,3485.16
cgra_array_1000_eco,core_area_um2,71067.6
cgra_array_1000_eco,die_area_um2,72262
cgra_array_1000_eco,excepted_endpoints,4844
cgra_array_1000_eco,exceptions,11
cgra_array_1000_eco,hold_slack_ns,0.010244
cgra_array_1000_eco,max_delays_ns,31
cgra_array_1000_eco,period_ns,1
cgra_array_1000_eco,power_mw,128.169
cgra_array_1000_eco,setup_slack_ns,0.036593
cgra_array_1000_eco,synth_cells,15056
cgra_array_1000_eco,timed_endpoints,56308
cgra_array_1000_eco,wire_length_um,331435
cgra_array_eco,bench_fmas_per_cycle,16
cgra_array_eco,bench_reduction_cycles,325
cgra_array_eco,bench_sustained_end_ns,2786.4
cgra_array_eco,bench_sustained_start_ns,1648.7
cgra_array_eco,cell_area_um2,3431.42
cgra_array_eco,core_area_um2,71067.6
cgra_array_eco,die_area_um2,72262
cgra_array_eco,excepted_endpoints,4844
cgra_array_eco,exceptions,11
cgra_array_eco,hold_slack_ns,0.009611
cgra_array_eco,max_delays_ns,31.111
cgra_array_eco,period_ns,1.111
cgra_array_eco,power_goal_margin_mw,-11.3234
cgra_array_eco,power_mw,116.901
cgra_array_eco,setup_slack_ns,0.107358
cgra_array_eco,synth_cells,15116
cgra_array_eco,timed_endpoints,56308
cgra_array_eco,wire_length_um,328731
cgra_tile,bench_fmas_per_cycle,16
cgra_tile,bench_reduction_cycles,325
cgra_tile,bench_sustained_end_ns,2786.4
cgra_tile,bench_sustained_start_ns,1648.7
cgra_tile,cell_area_um2,3269.58
cgra_tile,core_area_um2,4928.04
cgra_tile,die_area_um2,5235.97
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,2
cgra_tile,hold_slack_ns,0.012942
cgra_tile,period_ns,1.111
cgra_tile,power_mw,7.94226
cgra_tile,setup_slack_ns,0.036818
cgra_tile,synth_cells,17778
cgra_tile,timed_endpoints,25077
cgra_tile,wire_length_um,112751
cgra_tile_1000,bench_fmas_per_cycle,16
cgra_tile_1000,bench_reduction_cycles,325
cgra_tile_1000,bench_sustained_end_ns,2508
cgra_tile_1000,bench_sustained_start_ns,1484
cgra_tile_1000,cell_area_um2,3327.16
cgra_tile_1000,core_area_um2,4928.04
cgra_tile_1000,die_area_um2,5235.97
cgra_tile_1000,excepted_endpoints,0
cgra_tile_1000,exceptions,2
cgra_tile_1000,hold_slack_ns,0.012085
cgra_tile_1000,period_ns,1
cgra_tile_1000,power_mw,8.93407
cgra_tile_1000,setup_slack_ns,0.037448
cgra_tile_1000,synth_cells,18236
cgra_tile_1000,timed_endpoints,25077
cgra_tile_1000,wire_length_um,118864
