name,figure,value
scheduler,bench_grants_per_slot,32
scheduler,bench_uncontended_latency_cycles,28
scheduler,bench_updates_per_slot,32
scheduler,cell_area_um2,9599.49
scheduler,core_area_um2,21611.2
scheduler,die_area_um2,22289.5
scheduler,excepted_endpoints,2928
scheduler,exceptions,13
scheduler,hold_slack_ns,0.010241
scheduler,max_delays_ns,1.25
scheduler,period_ns,1.25
scheduler,power_mw,78.7321
scheduler,setup_slack_ns,0.047208
scheduler,synth_cells,56486
scheduler,timed_endpoints,53374
scheduler,wire_length_um,540788
scheduler_eco1,bench_grants_per_slot,32
scheduler_eco1,bench_uncontended_latency_cycles,28
scheduler_eco1,bench_updates_per_slot,32
scheduler_eco1,cell_area_um2,9636.29
scheduler_eco1,core_area_um2,21611.2
scheduler_eco1,die_area_um2,22289.5
scheduler_eco1,excepted_endpoints,2976
scheduler_eco1,exceptions,13
scheduler_eco1,hold_slack_ns,0.010241
scheduler_eco1,max_delays_ns,1.25
scheduler_eco1,period_ns,1.25
scheduler_eco1,power_mw,78.8022
scheduler_eco1,setup_slack_ns,0.047337
scheduler_eco1,synth_cells,56140
scheduler_eco1,timed_endpoints,53434
scheduler_eco1,wire_length_um,550021
