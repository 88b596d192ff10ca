name,figure,value
mdp_slice,bench_cycles,22957
mdp_slice,bench_snapshots_per_kcycle,200
mdp_slice,bench_updates_per_kcycle,800
mdp_slice,cell_area_um2,9978.99
mdp_slice,core_area_um2,40553.7
mdp_slice,die_area_um2,41435.9
mdp_slice,excepted_endpoints,128
mdp_slice,exceptions,10
mdp_slice,hold_slack_ns,0.007629
mdp_slice,max_delays_ns,1.176
mdp_slice,period_ns,1.176
mdp_slice,power_mw,65.9054
mdp_slice,setup_slack_ns,0.01368
mdp_slice,synth_cells,60962
mdp_slice,timed_endpoints,59616
mdp_slice,wire_length_um,658699
