name,figure,value
frevo_mmu,bench_bist_cycles,2569
frevo_mmu,bench_lookup_latency_cycles,3
frevo_mmu,bench_walk_interval_cycles,4.99
frevo_mmu,cell_area_um2,7226.29
frevo_mmu,core_area_um2,28119.7
frevo_mmu,die_area_um2,29627.4
frevo_mmu,excepted_endpoints,488
frevo_mmu,exceptions,11
frevo_mmu,hold_slack_ns,0.007549
frevo_mmu,max_delays_ns,1.25
frevo_mmu,period_ns,1.25
frevo_mmu,power_mw,81.0182
frevo_mmu,setup_slack_ns,0.002213
frevo_mmu,synth_cells,49358
frevo_mmu,timed_endpoints,51471
frevo_mmu,wire_length_um,375160
