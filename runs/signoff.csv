name,figure,value
cgra_array,bench_fmas_per_cycle,16
cgra_array,bench_reduction_cycles,325
cgra_array,bench_sustained_end_ns,2786.4
cgra_array,bench_sustained_start_ns,1648.7
cgra_array,cell_area_um2,3338.89
cgra_array,core_area_um2,75214.1
cgra_array,die_area_um2,76443.5
cgra_array,excepted_endpoints,4820
cgra_array,exceptions,11
cgra_array,hold_slack_ns,0.007549
cgra_array,max_delays_ns,31.111
cgra_array,period_ns,1.111
cgra_array,power_goal_margin_mw,8.83494
cgra_array,power_mw,137.049
cgra_array,setup_slack_ns,0.126414
cgra_array,synth_cells,15073
cgra_array,timed_endpoints,56262
cgra_array,wire_length_um,335573
cgra_array_1000,bench_fmas_per_cycle,16
cgra_array_1000,bench_reduction_cycles,325
cgra_array_1000,bench_sustained_end_ns,2508
cgra_array_1000,bench_sustained_start_ns,1484
cgra_array_1000,cell_area_um2,3441.35
cgra_array_1000,core_area_um2,75214.1
cgra_array_1000,die_area_um2,76443.5
cgra_array_1000,excepted_endpoints,4820
cgra_array_1000,exceptions,11
cgra_array_1000,hold_slack_ns,0.009847
cgra_array_1000,max_delays_ns,31
cgra_array_1000,period_ns,1
cgra_array_1000,power_mw,151.478
cgra_array_1000,setup_slack_ns,0.041044
cgra_array_1000,synth_cells,15152
cgra_array_1000,timed_endpoints,56262
cgra_array_1000,wire_length_um,337405
cgra_array_1000_eco,bench_fmas_per_cycle,16
cgra_array_1000_eco,bench_reduction_cycles,325
cgra_array_1000_eco,bench_sustained_end_ns,2508
cgra_array_1000_eco,bench_sustained_start_ns,1484
cgra_array_1000_eco,cell_area_um2,3453.3
cgra_array_1000_eco,core_area_um2,75214.1
cgra_array_1000_eco,die_area_um2,76443.5
cgra_array_1000_eco,excepted_endpoints,4840
cgra_array_1000_eco,exceptions,11
cgra_array_1000_eco,hold_slack_ns,0.00752
cgra_array_1000_eco,max_delays_ns,31
cgra_array_1000_eco,period_ns,1
cgra_array_1000_eco,power_mw,151.492
cgra_array_1000_eco,setup_slack_ns,0.041113
cgra_array_1000_eco,synth_cells,15132
cgra_array_1000_eco,timed_endpoints,56302
cgra_array_1000_eco,wire_length_um,339834
cgra_array_eco,bench_fmas_per_cycle,16
cgra_array_eco,bench_reduction_cycles,325
cgra_array_eco,bench_sustained_end_ns,2786.4
cgra_array_eco,bench_sustained_start_ns,1648.7
cgra_array_eco,cell_area_um2,3350.43
cgra_array_eco,core_area_um2,75214.1
cgra_array_eco,die_area_um2,76443.5
cgra_array_eco,excepted_endpoints,4840
cgra_array_eco,exceptions,11
cgra_array_eco,hold_slack_ns,0.008028
cgra_array_eco,max_delays_ns,31.111
cgra_array_eco,period_ns,1.111
cgra_array_eco,power_goal_margin_mw,8.83659
cgra_array_eco,power_mw,137.061
cgra_array_eco,setup_slack_ns,0.12402
cgra_array_eco,synth_cells,15122
cgra_array_eco,timed_endpoints,56302
cgra_array_eco,wire_length_um,337751
cgra_tile,bench_fmas_per_cycle,16
cgra_tile,bench_reduction_cycles,325
cgra_tile,bench_sustained_end_ns,2786.4
cgra_tile,bench_sustained_start_ns,1648.7
cgra_tile,cell_area_um2,3520.46
cgra_tile,core_area_um2,5314.41
cgra_tile,die_area_um2,5634
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,2
cgra_tile,hold_slack_ns,0.010088
cgra_tile,period_ns,1.111
cgra_tile,power_mw,10.4921
cgra_tile,setup_slack_ns,0.05002
cgra_tile,synth_cells,20670
cgra_tile,timed_endpoints,24789
cgra_tile,wire_length_um,121394
cgra_tile_1000,bench_fmas_per_cycle,16
cgra_tile_1000,bench_reduction_cycles,325
cgra_tile_1000,bench_sustained_end_ns,2508
cgra_tile_1000,bench_sustained_start_ns,1484
cgra_tile_1000,cell_area_um2,3545.96
cgra_tile_1000,core_area_um2,5314.41
cgra_tile_1000,die_area_um2,5634
cgra_tile_1000,excepted_endpoints,0
cgra_tile_1000,exceptions,2
cgra_tile_1000,hold_slack_ns,0.009982
cgra_tile_1000,period_ns,1
cgra_tile_1000,power_mw,11.8524
cgra_tile_1000,setup_slack_ns,0.038115
cgra_tile_1000,synth_cells,21149
cgra_tile_1000,timed_endpoints,24789
cgra_tile_1000,wire_length_um,122397
