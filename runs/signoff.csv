name,figure,value
asc_slice,bench_full_size_pass1_cycles,2103
asc_slice,bench_full_size_pass1_cycles_latency40,2111
asc_slice,bench_full_size_pass2_cycles,2147
asc_slice,bench_full_size_pass2_cycles_latency40,2162
asc_slice,bench_full_size_slots,4096
asc_slice,bench_pass1_cycles,2103
asc_slice,bench_pass2_cycles,2147
asc_slice,bench_pass2_cycles_latency90,2176
asc_slice,bench_slots,4096
asc_slice,bench_write_bursts_peak,28
asc_slice,cell_area_um2,7368.48
asc_slice,core_area_um2,18100.7
asc_slice,die_area_um2,19282
asc_slice,excepted_endpoints,18
asc_slice,exceptions,7
asc_slice,hold_slack_ns,0.007086
asc_slice,max_delays_ns,0.909
asc_slice,period_ns,0.909
asc_slice,power_mw,34.7752
asc_slice,setup_slack_ns,0.021663
asc_slice,synth_cells,39714
asc_slice,timed_endpoints,47856
asc_slice,wire_length_um,398594
asc_top,bench_full_size_pass1_cycles,2103
asc_top,bench_full_size_pass1_cycles_latency40,2111
asc_top,bench_full_size_pass2_cycles,2147
asc_top,bench_full_size_pass2_cycles_latency40,2162
asc_top,bench_full_size_slots,4096
asc_top,bench_pass1_cycles,2103
asc_top,bench_pass2_cycles,2147
asc_top,bench_pass2_cycles_latency90,2176
asc_top,bench_slots,4096
asc_top,bench_write_bursts_peak,28
asc_top,cell_area_um2,4263.64
asc_top,core_area_um2,113374
asc_top,die_area_um2,116304
asc_top,excepted_endpoints,852
asc_top,exceptions,19
asc_top,hold_slack_ns,0.00282
asc_top,max_delays_ns,4.768
asc_top,pass1_slots_per_cycle,1.94769
asc_top,pass2_slots_per_cycle,1.90778
asc_top,period_ns,10
asc_top,power_mw,157.453
asc_top,setup_slack_ns,0.04464
asc_top,synth_cells,24981
asc_top,timed_endpoints,29274
asc_top,wire_length_um,502454
