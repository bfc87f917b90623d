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
scheduler_900,bench_grants_per_slot,32
scheduler_900,bench_uncontended_latency_cycles,28
scheduler_900,bench_updates_per_slot,32
scheduler_900,cell_area_um2,9841.19
scheduler_900,core_area_um2,21611.2
scheduler_900,die_area_um2,22289.5
scheduler_900,excepted_endpoints,2976
scheduler_900,exceptions,13
scheduler_900,hold_slack_ns,0.008255
scheduler_900,max_delays_ns,1.111
scheduler_900,period_ns,1.111
scheduler_900,power_mw,88.455
scheduler_900,setup_slack_ns,0.052472
scheduler_900,synth_cells,56798
scheduler_900,timed_endpoints,53434
scheduler_900,wire_length_um,561875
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
scheduler_eco2,bench_grants_per_slot,32
scheduler_eco2,bench_uncontended_latency_cycles,28
scheduler_eco2,bench_updates_per_slot,32
scheduler_eco2,cell_area_um2,9679.09
scheduler_eco2,core_area_um2,21611.2
scheduler_eco2,die_area_um2,22289.5
scheduler_eco2,excepted_endpoints,2988
scheduler_eco2,exceptions,13
scheduler_eco2,hold_slack_ns,0.010998
scheduler_eco2,max_delays_ns,1.25
scheduler_eco2,period_ns,1.25
scheduler_eco2,power_mw,74.7004
scheduler_eco2,setup_slack_ns,0.039608
scheduler_eco2,standard_cell_power_mw,15.2061
scheduler_eco2,synth_cells,55139
scheduler_eco2,timed_endpoints,53648
scheduler_eco2,wire_length_um,552930
scheduler_lp,bench_grants_per_slot,32
scheduler_lp,bench_uncontended_latency_cycles,28
scheduler_lp,bench_updates_per_slot,32
scheduler_lp,cell_area_um2,9595.11
scheduler_lp,core_area_um2,21611.2
scheduler_lp,die_area_um2,22289.5
scheduler_lp,excepted_endpoints,2980
scheduler_lp,exceptions,13
scheduler_lp,hold_slack_ns,0.011354
scheduler_lp,max_delays_ns,1.25
scheduler_lp,period_ns,1.25
scheduler_lp,power_mw,74.6951
scheduler_lp,setup_slack_ns,0.0396
scheduler_lp,standard_cell_power_mw,15.2009
scheduler_lp,synth_cells,54718
scheduler_lp,timed_endpoints,53638
scheduler_lp,wire_length_um,552302
scheduler_spare,bench_grants_per_slot,32
scheduler_spare,bench_uncontended_latency_cycles,28
scheduler_spare,bench_updates_per_slot,32
scheduler_spare,cell_area_um2,9679.09
scheduler_spare,core_area_um2,21611.2
scheduler_spare,die_area_um2,22289.5
scheduler_spare,excepted_endpoints,2980
scheduler_spare,exceptions,13
scheduler_spare,hold_slack_ns,0.011359
scheduler_spare,max_delays_ns,1.25
scheduler_spare,period_ns,1.25
scheduler_spare,power_mw,74.6968
scheduler_spare,setup_slack_ns,0.039608
scheduler_spare,standard_cell_power_mw,15.2026
scheduler_spare,synth_cells,54718
scheduler_spare,timed_endpoints,53638
scheduler_spare,wire_length_um,552706
