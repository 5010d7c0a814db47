name,figure,value
lpm,bench_port_lookups_per_kcycle,500
lpm,bench_shared_slice_lookups_per_kcycle,321
lpm,bench_uncontended_latency_cycles,15
lpm,bench_workload_from_ns,17650
lpm,bench_workload_to_ns,23982
lpm,cell_area_um2,15782.5
lpm,core_area_um2,98247
lpm,die_area_um2,99625.3
lpm,excepted_endpoints,1080
lpm,exceptions,26
lpm,hold_slack_ns,-0.028383
lpm,max_delays_ns,1
lpm,period_ns,1
lpm,power_mw,116.403
lpm,setup_slack_ns,-0.033747
lpm,synth_cells,90638
lpm,timed_endpoints,65102
lpm,wire_length_um,1.49058e+06
