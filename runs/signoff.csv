name,figure,value
asc_slice,bench_pass1_cycles,2111
asc_slice,bench_pass2_cycles,2129
asc_slice,bench_pass2_cycles_latency90,2179
asc_slice,bench_slots,4096
asc_slice,cell_area_um2,7348.7
asc_slice,core_area_um2,18100.7
asc_slice,die_area_um2,19282
asc_slice,excepted_endpoints,18
asc_slice,exceptions,7
asc_slice,hold_slack_ns,0.005131
asc_slice,max_delays_ns,0.909
asc_slice,period_ns,0.909
asc_slice,power_mw,32.9741
asc_slice,setup_slack_ns,0.01317
asc_slice,synth_cells,39516
asc_slice,timed_endpoints,47680
asc_slice,wire_length_um,406423
asc_top,bench_pass1_cycles,2111
asc_top,bench_pass2_cycles,2129
asc_top,bench_pass2_cycles_latency90,2179
asc_top,bench_slots,4096
asc_top,cell_area_um2,4249.6
asc_top,core_area_um2,113374
asc_top,die_area_um2,116304
asc_top,excepted_endpoints,846
asc_top,exceptions,19
asc_top,hold_slack_ns,0.004401
asc_top,max_delays_ns,4.768
asc_top,pass1_slots_per_cycle,1.94031
asc_top,pass2_slots_per_cycle,1.92391
asc_top,period_ns,10
asc_top,power_mw,149.863
asc_top,setup_slack_ns,0.014783
asc_top,synth_cells,24926
asc_top,timed_endpoints,29267
asc_top,wire_length_um,502431
