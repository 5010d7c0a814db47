name,figure,value
lpm,bench_port_lookups_per_kcycle,500
lpm,bench_shared_slice_lookups_per_kcycle,321
lpm,bench_uncontended_latency_cycles,15
lpm,bench_workload_from_ns,17650
lpm,bench_workload_to_ns,23982
lpm,cell_area_um2,15374.3
lpm,core_area_um2,98648
lpm,die_area_um2,100029
lpm,excepted_endpoints,1044
lpm,exceptions,26
lpm,hold_slack_ns,-0.008588
lpm,max_delays_ns,1
lpm,period_ns,1
lpm,power_mw,109.599
lpm,setup_slack_ns,-0.059267
lpm,synth_cells,92014
lpm,timed_endpoints,64532
lpm,wire_length_um,1.32535e+06
