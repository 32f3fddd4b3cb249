name,figure,value
cgra_array,bench_fmas_per_cycle,16
cgra_array,bench_reduction_cycles,325
cgra_array,bench_sustained_end_ns,2786.4
cgra_array,bench_sustained_start_ns,1648.7
cgra_array,cell_area_um2,3443.72
cgra_array,core_area_um2,71067.6
cgra_array,die_area_um2,72262
cgra_array,excepted_endpoints,4824
cgra_array,exceptions,11
cgra_array,hold_slack_ns,0.009907
cgra_array,max_delays_ns,31.111
cgra_array,period_ns,1.111
cgra_array,power_goal_margin_mw,-11.3021
cgra_array,power_mw,116.912
cgra_array,setup_slack_ns,0.055057
cgra_array,synth_cells,15081
cgra_array,timed_endpoints,56256
cgra_array,wire_length_um,332885
cgra_array_1000,bench_fmas_per_cycle,16
cgra_array_1000,bench_reduction_cycles,325
cgra_array_1000,bench_sustained_end_ns,2508
cgra_array_1000,bench_sustained_start_ns,1484
cgra_array_1000,cell_area_um2,3360.57
cgra_array_1000,core_area_um2,71067.6
cgra_array_1000,die_area_um2,72262
cgra_array_1000,excepted_endpoints,4824
cgra_array_1000,exceptions,11
cgra_array_1000,hold_slack_ns,0.006596
cgra_array_1000,max_delays_ns,31
cgra_array_1000,period_ns,1
cgra_array_1000,power_mw,127.762
cgra_array_1000,setup_slack_ns,0.047619
cgra_array_1000,synth_cells,15050
cgra_array_1000,timed_endpoints,56264
cgra_array_1000,wire_length_um,317717
cgra_array_1000_eco,bench_fmas_per_cycle,16
cgra_array_1000_eco,bench_reduction_cycles,325
cgra_array_1000_eco,bench_sustained_end_ns,2508
cgra_array_1000_eco,bench_sustained_start_ns,1484
cgra_array_1000_eco,cell_area_um2,3371.17
cgra_array_1000_eco,core_area_um2,71067.6
cgra_array_1000_eco,die_area_um2,72262
cgra_array_1000_eco,excepted_endpoints,4844
cgra_array_1000_eco,exceptions,11
cgra_array_1000_eco,hold_slack_ns,0.006274
cgra_array_1000_eco,max_delays_ns,31
cgra_array_1000_eco,period_ns,1
cgra_array_1000_eco,power_mw,127.775
cgra_array_1000_eco,setup_slack_ns,0.049208
cgra_array_1000_eco,synth_cells,15056
cgra_array_1000_eco,timed_endpoints,56304
cgra_array_1000_eco,wire_length_um,320206
cgra_array_eco,bench_fmas_per_cycle,16
cgra_array_eco,bench_reduction_cycles,325
cgra_array_eco,bench_sustained_end_ns,2786.4
cgra_array_eco,bench_sustained_start_ns,1648.7
cgra_array_eco,cell_area_um2,3457.62
cgra_array_eco,core_area_um2,71067.6
cgra_array_eco,die_area_um2,72262
cgra_array_eco,excepted_endpoints,4844
cgra_array_eco,exceptions,11
cgra_array_eco,hold_slack_ns,0.009908
cgra_array_eco,max_delays_ns,31.111
cgra_array_eco,period_ns,1.111
cgra_array_eco,power_goal_margin_mw,-11.2992
cgra_array_eco,power_mw,116.925
cgra_array_eco,setup_slack_ns,0.053689
cgra_array_eco,synth_cells,15116
cgra_array_eco,timed_endpoints,56296
cgra_array_eco,wire_length_um,335998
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
