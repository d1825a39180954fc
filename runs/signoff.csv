name,figure,value
pfe-a0,bench_accesses_per_cycle,2
pfe-a0,bench_drain_cycles,32
pfe-a0,bench_idle_end_ns,3012.78
pfe-a0,bench_idle_start_ns,336.78
pfe-a0,bench_lookups_per_cycle,1
pfe-a0,bench_trigger_latency_cycles,8
pfe-a0,bench_workload_end_ns,5894.83
pfe-a0,bench_workload_start_ns,2326.83
pfe-a0,cell_area_um2,15097.1
pfe-a0,core_area_um2,60759.1
pfe-a0,die_area_um2,66034.9
pfe-a0,excepted_endpoints,1964
pfe-a0,exceptions,26
pfe-a0,hold_slack_ns,0.009988
pfe-a0,max_delays_ns,0.8928
pfe-a0,period_ns,0.8928
pfe-a0,power_mw,206.723
pfe-a0,setup_slack_ns,0.063156
pfe-a0,synth_cells,81115
pfe-a0,timed_endpoints,82734
pfe-a0,wire_length_um,1.31999e+06
