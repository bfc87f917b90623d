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
