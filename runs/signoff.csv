name,figure,value
cgra_array,bench_fmas_per_cycle,16
cgra_array,bench_reduction_cycles,325
cgra_array,bench_sustained_end_ns,2786.4
cgra_array,bench_sustained_start_ns,1648.7
cgra_array,cell_area_um2,3335.98
cgra_array,core_area_um2,75214.1
cgra_array,die_area_um2,76443.5
cgra_array,excepted_endpoints,4820
cgra_array,exceptions,11
cgra_array,hold_slack_ns,0.008696
cgra_array,max_delays_ns,31.111
cgra_array,period_ns,1.111
cgra_array,power_mw,117.064
cgra_array,setup_slack_ns,0.086642
cgra_array,synth_cells,15138
cgra_array,timed_endpoints,56258
cgra_array,wire_length_um,332309
cgra_array_1000,bench_fmas_per_cycle,16
cgra_array_1000,bench_reduction_cycles,325
cgra_array_1000,bench_sustained_end_ns,2508
cgra_array_1000,bench_sustained_start_ns,1484
cgra_array_1000,cell_area_um2,3380.75
cgra_array_1000,core_area_um2,75214.1
cgra_array_1000,die_area_um2,76443.5
cgra_array_1000,excepted_endpoints,4820
cgra_array_1000,exceptions,11
cgra_array_1000,hold_slack_ns,0.007014
cgra_array_1000,max_delays_ns,31
cgra_array_1000,period_ns,1
cgra_array_1000,power_mw,128.361
cgra_array_1000,setup_slack_ns,0.045995
cgra_array_1000,synth_cells,15113
cgra_array_1000,timed_endpoints,56266
cgra_array_1000,wire_length_um,337827
cgra_array_1000_eco,bench_fmas_per_cycle,16
cgra_array_1000_eco,bench_reduction_cycles,325
cgra_array_1000_eco,bench_sustained_end_ns,2508
cgra_array_1000_eco,bench_sustained_start_ns,1484
cgra_array_1000_eco,cell_area_um2,3392.52
cgra_array_1000_eco,core_area_um2,75214.1
cgra_array_1000_eco,die_area_um2,76443.5
cgra_array_1000_eco,excepted_endpoints,4840
cgra_array_1000_eco,exceptions,11
cgra_array_1000_eco,hold_slack_ns,0.005555
cgra_array_1000_eco,max_delays_ns,31
cgra_array_1000_eco,period_ns,1
cgra_array_1000_eco,power_mw,128.375
cgra_array_1000_eco,setup_slack_ns,0.046509
cgra_array_1000_eco,synth_cells,15097
cgra_array_1000_eco,timed_endpoints,56306
cgra_array_1000_eco,wire_length_um,340533
cgra_array_eco,bench_fmas_per_cycle,16
cgra_array_eco,bench_reduction_cycles,325
cgra_array_eco,bench_sustained_end_ns,2786.4
cgra_array_eco,bench_sustained_start_ns,1648.7
cgra_array_eco,cell_area_um2,3348.49
cgra_array_eco,core_area_um2,75214.1
cgra_array_eco,die_area_um2,76443.5
cgra_array_eco,excepted_endpoints,4840
cgra_array_eco,exceptions,11
cgra_array_eco,hold_slack_ns,0.008681
cgra_array_eco,max_delays_ns,31.111
cgra_array_eco,period_ns,1.111
cgra_array_eco,power_mw,117.076
cgra_array_eco,setup_slack_ns,0.084701
cgra_array_eco,synth_cells,15117
cgra_array_eco,timed_endpoints,56298
cgra_array_eco,wire_length_um,334741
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
