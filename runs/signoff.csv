name,figure,value
cgra_array,bench_fmas_per_cycle,16
cgra_array,bench_reduction_cycles,325
cgra_array,bench_sustained_end_ns,2786.4
cgra_array,bench_sustained_start_ns,1648.7
cgra_array,cell_area_um2,3649.32
cgra_array,core_area_um2,71067.6
cgra_array,die_area_um2,72262
cgra_array,excepted_endpoints,4536
cgra_array,exceptions,12
cgra_array,hold_slack_ns,0.008544
cgra_array,max_delays_ns,31.111
cgra_array,period_ns,1.111
cgra_array,power_goal_margin_mw,-11.2601
cgra_array,power_mw,116.954
cgra_array,setup_slack_ns,0.120847
cgra_array,synth_cells,15881
cgra_array,timed_endpoints,60540
cgra_array,wire_length_um,341887
cgra_array_1000,bench_fmas_per_cycle,16
cgra_array_1000,bench_reduction_cycles,325
cgra_array_1000,bench_sustained_end_ns,2508
cgra_array_1000,bench_sustained_start_ns,1484
cgra_array_1000,cell_area_um2,4105.89
cgra_array_1000,core_area_um2,71067.6
cgra_array_1000,die_area_um2,72262
cgra_array_1000,excepted_endpoints,4532
cgra_array_1000,exceptions,12
cgra_array_1000,hold_slack_ns,0.009655
cgra_array_1000,max_delays_ns,31
cgra_array_1000,period_ns,1
cgra_array_1000,power_mw,128.746
cgra_array_1000,setup_slack_ns,0.027739
cgra_array_1000,synth_cells,15808
cgra_array_1000,timed_endpoints,60542
cgra_array_1000,wire_length_um,340993
cgra_array_1000_eco,bench_fmas_per_cycle,16
cgra_array_1000_eco,bench_reduction_cycles,325
cgra_array_1000_eco,bench_sustained_end_ns,2508
cgra_array_1000_eco,bench_sustained_start_ns,1484
cgra_array_1000_eco,cell_area_um2,4116.63
cgra_array_1000_eco,core_area_um2,71067.6
cgra_array_1000_eco,die_area_um2,72262
cgra_array_1000_eco,excepted_endpoints,4552
cgra_array_1000_eco,exceptions,12
cgra_array_1000_eco,hold_slack_ns,0.009655
cgra_array_1000_eco,max_delays_ns,31
cgra_array_1000_eco,period_ns,1
cgra_array_1000_eco,power_mw,128.756
cgra_array_1000_eco,setup_slack_ns,0.028767
cgra_array_1000_eco,synth_cells,15879
cgra_array_1000_eco,timed_endpoints,60582
cgra_array_1000_eco,wire_length_um,343226
cgra_array_eco,bench_fmas_per_cycle,16
cgra_array_eco,bench_reduction_cycles,325
cgra_array_eco,bench_sustained_end_ns,2786.4
cgra_array_eco,bench_sustained_start_ns,1648.7
cgra_array_eco,cell_area_um2,3660.34
cgra_array_eco,core_area_um2,71067.6
cgra_array_eco,die_area_um2,72262
cgra_array_eco,excepted_endpoints,4556
cgra_array_eco,exceptions,12
cgra_array_eco,hold_slack_ns,0.008544
cgra_array_eco,max_delays_ns,31.111
cgra_array_eco,period_ns,1.111
cgra_array_eco,power_goal_margin_mw,-11.2611
cgra_array_eco,power_mw,116.963
cgra_array_eco,setup_slack_ns,0.12062
cgra_array_eco,synth_cells,15995
cgra_array_eco,timed_endpoints,60580
cgra_array_eco,wire_length_um,343979
cgra_tile,bench_fmas_per_cycle,16
cgra_tile,bench_reduction_cycles,325
cgra_tile,bench_sustained_end_ns,2786.4
cgra_tile,bench_sustained_start_ns,1648.7
cgra_tile,cell_area_um2,3269.58
cgra_tile,core_area_um2,4928.04
cgra_tile,die_area_um2,5235.97
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,3
cgra_tile,hold_slack_ns,0.012942
cgra_tile,period_ns,1.111
cgra_tile,power_mw,7.94226
cgra_tile,setup_slack_ns,0.036818
cgra_tile,synth_cells,17778
cgra_tile,timed_endpoints,25175
cgra_tile,wire_length_um,112751
cgra_tile_1000,bench_fmas_per_cycle,16
cgra_tile_1000,bench_reduction_cycles,325
cgra_tile_1000,bench_sustained_end_ns,2508
cgra_tile_1000,bench_sustained_start_ns,1484
cgra_tile_1000,cell_area_um2,3327.16
cgra_tile_1000,core_area_um2,4928.04
cgra_tile_1000,die_area_um2,5235.97
cgra_tile_1000,excepted_endpoints,0
cgra_tile_1000,exceptions,3
cgra_tile_1000,hold_slack_ns,0.012085
cgra_tile_1000,period_ns,1
cgra_tile_1000,power_mw,8.93407
cgra_tile_1000,setup_slack_ns,0.037448
cgra_tile_1000,synth_cells,18236
cgra_tile_1000,timed_endpoints,25175
cgra_tile_1000,wire_length_um,118864
