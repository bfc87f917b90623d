name,figure,value
scheduler,bench_grants_per_slot,32
scheduler,bench_uncontended_latency_cycles,28
scheduler,bench_updates_per_slot,32
scheduler,cell_area_um2,10382.9
scheduler,core_area_um2,21611.2
scheduler,die_area_um2,22289.5
scheduler,excepted_endpoints,2928
scheduler,exceptions,13
scheduler,hold_slack_ns,0.010102
scheduler,max_delays_ns,1.25
scheduler,period_ns,1.25
scheduler,power_mw,79.035
scheduler,setup_slack_ns,0.043774
scheduler,synth_cells,57486
scheduler,timed_endpoints,53374
scheduler,wire_length_um,550301
