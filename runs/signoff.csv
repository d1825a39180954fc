name,figure,value
pfe-a0,bench_accesses_per_cycle,2
pfe-a0,bench_drain_cycles,32
pfe-a0,bench_idle_end_ns,3012.78
pfe-a0,bench_idle_start_ns,336.78
pfe-a0,bench_lookups_per_cycle,1
pfe-a0,bench_trigger_latency_cycles,8
pfe-a0,bench_workload_end_ns,5894.83
pfe-a0,bench_workload_start_ns,2326.83
pfe-a0,cell_area_um2,15011.8
pfe-a0,core_area_um2,60759.1
pfe-a0,die_area_um2,66034.9
pfe-a0,hold_slack_ns,0.009281
pfe-a0,period_ns,0.8928
pfe-a0,power_mw,205.972
pfe-a0,setup_slack_ns,0.038355
pfe-a0,synth_cells,81115
pfe-a0,wire_length_um,1.32671e+06
