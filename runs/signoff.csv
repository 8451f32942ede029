name,figure,value
frevo_mmu,bench_bist_cycles,2569
frevo_mmu,bench_lookup_latency_cycles,3
frevo_mmu,bench_walk_interval_cycles,4.99
frevo_mmu,cell_area_um2,7106.99
frevo_mmu,core_area_um2,28119.7
frevo_mmu,die_area_um2,29627.4
frevo_mmu,excepted_endpoints,504
frevo_mmu,exceptions,11
frevo_mmu,hold_slack_ns,0.002323
frevo_mmu,max_delays_ns,1.25
frevo_mmu,period_ns,1.25
frevo_mmu,power_mw,81.052
frevo_mmu,setup_slack_ns,0.052196
frevo_mmu,synth_cells,49156
frevo_mmu,timed_endpoints,51807
frevo_mmu,wire_length_um,364979
frevo_mmu_eco1,bench_bist_cycles,2569
frevo_mmu_eco1,bench_ident_transfers,220
frevo_mmu_eco1,bench_ident_wait_states_max,0
frevo_mmu_eco1,bench_lookup_latency_cycles,3
frevo_mmu_eco1,bench_walk_interval_cycles,4.99
frevo_mmu_eco1,cell_area_um2,7120.16
frevo_mmu_eco1,core_area_um2,28119.7
frevo_mmu_eco1,die_area_um2,29627.4
frevo_mmu_eco1,excepted_endpoints,504
frevo_mmu_eco1,exceptions,11
frevo_mmu_eco1,hold_slack_ns,0.002324
frevo_mmu_eco1,max_delays_ns,1.25
frevo_mmu_eco1,period_ns,1.25
frevo_mmu_eco1,power_mw,81.0535
frevo_mmu_eco1,setup_slack_ns,0.05171
frevo_mmu_eco1,synth_cells,48854
frevo_mmu_eco1,timed_endpoints,51807
frevo_mmu_eco1,wire_length_um,366308
