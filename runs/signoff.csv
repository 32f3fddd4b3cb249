name,figure,value
cgra_array,bench_fmas_per_cycle,16
cgra_array,bench_reduction_cycles,325
cgra_array,bench_sustained_end_ns,2786.4
cgra_array,bench_sustained_start_ns,1648.7
cgra_array,cell_area_um2,3350.32
cgra_array,core_area_um2,75214.1
cgra_array,die_area_um2,76443.5
cgra_array,excepted_endpoints,4820
cgra_array,exceptions,11
cgra_array,hold_slack_ns,0.008646
cgra_array,max_delays_ns,31.111
cgra_array,period_ns,1.111
cgra_array,power_mw,117.09
cgra_array,setup_slack_ns,0.136801
cgra_array,synth_cells,15138
cgra_array,timed_endpoints,56258
cgra_array,wire_length_um,332723
cgra_tile,bench_fmas_per_cycle,16
cgra_tile,bench_reduction_cycles,325
cgra_tile,bench_sustained_end_ns,2786.4
cgra_tile,bench_sustained_start_ns,1648.7
cgra_tile,cell_area_um2,3526.86
cgra_tile,core_area_um2,5314.41
cgra_tile,die_area_um2,5634
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,2
cgra_tile,hold_slack_ns,0.010931
cgra_tile,period_ns,1.111
cgra_tile,power_mw,8.10784
cgra_tile,setup_slack_ns,0.054106
cgra_tile,synth_cells,20670
cgra_tile,timed_endpoints,24789
cgra_tile,wire_length_um,121328
