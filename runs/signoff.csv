name,figure,value
frevo_mmu,bench_bist_cycles,2569
frevo_mmu,bench_lookup_latency_cycles,3
frevo_mmu,bench_walk_interval_cycles,4.99
frevo_mmu,cell_area_um2,7106.99
frevo_mmu,core_area_um2,28119.7
frevo_mmu,die_area_um2,29627.4
frevo_mmu,excepted_endpoints,504
frevo_mmu,exceptions,11
frevo_mmu,hold_slack_ns,0.005614
frevo_mmu,max_delays_ns,1.25
frevo_mmu,period_ns,1.25
frevo_mmu,power_mw,81.052
frevo_mmu,setup_slack_ns,0.052196
frevo_mmu,synth_cells,49156
frevo_mmu,timed_endpoints,51807
frevo_mmu,wire_length_um,364979
