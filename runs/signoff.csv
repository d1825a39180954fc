name,figure,value
pfe-a0,bench_accesses_per_cycle,2
pfe-a0,bench_drain_cycles,32
pfe-a0,bench_idle_end_ns,3222.4
pfe-a0,bench_idle_start_ns,546.4
pfe-a0,bench_lookups_per_cycle,1
pfe-a0,bench_trigger_latency_cycles,8
pfe-a0,bench_workload_end_ns,6105.34
pfe-a0,bench_workload_start_ns,2537.34
pfe-a0,cell_area_um2,15125.5
pfe-a0,core_area_um2,60759.1
pfe-a0,die_area_um2,66034.9
pfe-a0,excepted_endpoints,1964
pfe-a0,exceptions,26
pfe-a0,hold_slack_ns,0.010658
pfe-a0,max_delays_ns,0.8928
pfe-a0,period_ns,0.8928
pfe-a0,power_mw,206.185
pfe-a0,setup_slack_ns,0.058857
pfe-a0,synth_cells,81244
pfe-a0,timed_endpoints,82726
pfe-a0,wire_length_um,1.32455e+06
pfe-a0e1,bench_accesses_per_cycle,2
pfe-a0e1,bench_drain_cycles,32
pfe-a0e1,bench_idle_end_ns,3222.4
pfe-a0e1,bench_idle_start_ns,546.4
pfe-a0e1,bench_lookups_per_cycle,1
pfe-a0e1,bench_region_burst_ended_by_eviction,76
pfe-a0e1,bench_region_burst_ended_by_retirement_or_replacement,125
pfe-a0e1,bench_region_burst_generations_ended,201
pfe-a0e1,bench_region_burst_regions_opened,96
pfe-a0e1,bench_region_burst_regions_reopened,34
pfe-a0e1,bench_region_burst_train_drops,79
pfe-a0e1,bench_region_burst_trainings,71
pfe-a0e1,bench_region_burst_untrained_uncounted,51
pfe-a0e1,bench_trigger_latency_cycles,8
pfe-a0e1,bench_workload_end_ns,6105.34
pfe-a0e1,bench_workload_ended_by_eviction,2011
pfe-a0e1,bench_workload_ended_by_retirement_or_replacement,1984
pfe-a0e1,bench_workload_generations_ended,3995
pfe-a0e1,bench_workload_regions_opened,4000
pfe-a0e1,bench_workload_regions_reopened,1
pfe-a0e1,bench_workload_start_ns,2537.34
pfe-a0e1,bench_workload_train_drops,740
pfe-a0e1,bench_workload_trainings,1191
pfe-a0e1,bench_workload_untrained_uncounted,2064
pfe-a0e1,cell_area_um2,15125.6
pfe-a0e1,core_area_um2,60759.1
pfe-a0e1,die_area_um2,66034.9
pfe-a0e1,excepted_endpoints,1964
pfe-a0e1,exceptions,26
pfe-a0e1,hold_slack_ns,0.010658
pfe-a0e1,max_delays_ns,0.8928
pfe-a0e1,period_ns,0.8928
pfe-a0e1,power_mw,206.185
pfe-a0e1,setup_slack_ns,0.04037
pfe-a0e1,synth_cells,80976
pfe-a0e1,timed_endpoints,82726
pfe-a0e1,wire_length_um,1.32459e+06
pfe-b0,bench_accesses_per_cycle,2
pfe-b0,bench_drain_cycles,32
pfe-b0,bench_idle_end_ns,3222.4
pfe-b0,bench_idle_start_ns,546.4
pfe-b0,bench_lookups_per_cycle,1
pfe-b0,bench_trigger_latency_cycles,8
pfe-b0,bench_workload_end_ns,6105.34
pfe-b0,bench_workload_start_ns,2537.34
pfe-b0,cell_area_um2,15291.8
pfe-b0,core_area_um2,58179.8
pfe-b0,die_area_um2,63392
pfe-b0,excepted_endpoints,1964
pfe-b0,exceptions,26
pfe-b0,hold_slack_ns,0.008267
pfe-b0,max_delays_ns,0.8928
pfe-b0,period_ns,0.8928
pfe-b0,power_mw,207.557
pfe-b0,setup_slack_ns,0.020341
pfe-b0,synth_cells,100260
pfe-b0,timed_endpoints,82726
pfe-b0,wire_length_um,1.43664e+06
pfe-b0e1,bench_accesses_per_cycle,2
pfe-b0e1,bench_drain_cycles,32
pfe-b0e1,bench_idle_end_ns,3222.4
pfe-b0e1,bench_idle_start_ns,546.4
pfe-b0e1,bench_lookups_per_cycle,1
pfe-b0e1,bench_region_burst_ended_by_eviction,76
pfe-b0e1,bench_region_burst_ended_by_retirement_or_replacement,125
pfe-b0e1,bench_region_burst_generations_ended,201
pfe-b0e1,bench_region_burst_regions_opened,96
pfe-b0e1,bench_region_burst_regions_reopened,34
pfe-b0e1,bench_region_burst_train_drops,79
pfe-b0e1,bench_region_burst_trainings,71
pfe-b0e1,bench_region_burst_untrained_uncounted,51
pfe-b0e1,bench_trigger_latency_cycles,8
pfe-b0e1,bench_workload_end_ns,6105.34
pfe-b0e1,bench_workload_ended_by_eviction,2011
pfe-b0e1,bench_workload_ended_by_retirement_or_replacement,1984
pfe-b0e1,bench_workload_generations_ended,3995
pfe-b0e1,bench_workload_regions_opened,4000
pfe-b0e1,bench_workload_regions_reopened,1
pfe-b0e1,bench_workload_start_ns,2537.34
pfe-b0e1,bench_workload_train_drops,740
pfe-b0e1,bench_workload_trainings,1191
pfe-b0e1,bench_workload_untrained_uncounted,2064
pfe-b0e1,cell_area_um2,15291.9
pfe-b0e1,core_area_um2,58179.8
pfe-b0e1,die_area_um2,63392
pfe-b0e1,excepted_endpoints,1964
pfe-b0e1,exceptions,26
pfe-b0e1,hold_slack_ns,0.008267
pfe-b0e1,max_delays_ns,0.8928
pfe-b0e1,period_ns,0.8928
pfe-b0e1,power_mw,207.557
pfe-b0e1,setup_slack_ns,0.020341
pfe-b0e1,synth_cells,100261
pfe-b0e1,timed_endpoints,82726
pfe-b0e1,wire_length_um,1.43667e+06
pfe-c0,bench_accesses_per_cycle,2
pfe-c0,bench_drain_cycles,32
pfe-c0,bench_idle_end_ns,3222.4
pfe-c0,bench_idle_start_ns,546.4
pfe-c0,bench_lookups_per_cycle,1
pfe-c0,bench_region_burst_ended_by_eviction,73
pfe-c0,bench_region_burst_ended_by_retirement_or_replacement,130
pfe-c0,bench_region_burst_generations_ended,203
pfe-c0,bench_region_burst_regions_opened,96
pfe-c0,bench_region_burst_regions_reopened,38
pfe-c0,bench_region_burst_train_drops,60
pfe-c0,bench_region_burst_trainings,72
pfe-c0,bench_region_burst_untrained_uncounted,71
pfe-c0,bench_trigger_latency_cycles,8
pfe-c0,bench_workload_end_ns,6105.34
pfe-c0,bench_workload_ended_by_eviction,2011
pfe-c0,bench_workload_ended_by_retirement_or_replacement,1984
pfe-c0,bench_workload_generations_ended,3995
pfe-c0,bench_workload_regions_opened,4000
pfe-c0,bench_workload_regions_reopened,1
pfe-c0,bench_workload_start_ns,2537.34
pfe-c0,bench_workload_train_drops,680
pfe-c0,bench_workload_trainings,1212
pfe-c0,bench_workload_untrained_uncounted,2103
pfe-c0,cell_area_um2,15709.3
pfe-c0,core_area_um2,58179.8
pfe-c0,die_area_um2,63392
pfe-c0,excepted_endpoints,1964
pfe-c0,exceptions,25
pfe-c0,hold_slack_ns,0.010242
pfe-c0,max_delays_ns,0.8928
pfe-c0,period_ns,0.8928
pfe-c0,power_mw,208.432
pfe-c0,setup_slack_ns,0.05868
pfe-c0,synth_cells,83725
pfe-c0,timed_endpoints,105110
pfe-c0,wire_length_um,1.3789e+06
pfe-c1,bench_accesses_per_cycle,2
pfe-c1,bench_drain_cycles,32
pfe-c1,bench_idle_end_ns,3222.4
pfe-c1,bench_idle_start_ns,546.4
pfe-c1,bench_lookups_per_cycle,1
pfe-c1,bench_region_burst_ended_by_eviction,76
pfe-c1,bench_region_burst_ended_by_retirement_or_replacement,146
pfe-c1,bench_region_burst_generations_ended,222
pfe-c1,bench_region_burst_regions_opened,96
pfe-c1,bench_region_burst_regions_reopened,47
pfe-c1,bench_region_burst_train_drops,83
pfe-c1,bench_region_burst_trainings,64
pfe-c1,bench_region_burst_untrained_uncounted,75
pfe-c1,bench_trigger_latency_cycles,8
pfe-c1,bench_workload_end_ns,6105.34
pfe-c1,bench_workload_ended_by_eviction,2010
pfe-c1,bench_workload_ended_by_retirement_or_replacement,1991
pfe-c1,bench_workload_generations_ended,4001
pfe-c1,bench_workload_regions_opened,4000
pfe-c1,bench_workload_regions_reopened,0
pfe-c1,bench_workload_start_ns,2537.34
pfe-c1,bench_workload_train_drops,647
pfe-c1,bench_workload_trainings,1216
pfe-c1,bench_workload_untrained_uncounted,2138
pfe-c1,cell_area_um2,15944
pfe-c1,core_area_um2,58179.8
pfe-c1,die_area_um2,63392
pfe-c1,excepted_endpoints,1964
pfe-c1,exceptions,26
pfe-c1,hold_slack_ns,0.01024
pfe-c1,max_delays_ns,0.8928
pfe-c1,period_ns,0.8928
pfe-c1,power_mw,208.584
pfe-c1,setup_slack_ns,-1.17266
pfe-c1,synth_cells,84898
pfe-c1,timed_endpoints,84642
pfe-c1,wire_length_um,1.4417e+06
