name,figure,value
asc_slice,bench_pass1_cycles,2111
asc_slice,bench_pass2_cycles,2129
asc_slice,bench_pass2_cycles_latency90,2179
asc_slice,bench_slots,4096
asc_slice,cell_area_um2,7379.96
asc_slice,core_area_um2,18100.7
asc_slice,die_area_um2,19282
asc_slice,excepted_endpoints,6
asc_slice,exceptions,6
asc_slice,hold_slack_ns,-0.033603
asc_slice,max_delays_ns,0.909
asc_slice,period_ns,0.909
asc_slice,power_mw,30.34
asc_slice,setup_slack_ns,0.010703
asc_slice,synth_cells,39757
asc_slice,timed_endpoints,46241
asc_slice,wire_length_um,403069
