name,figure,value
mdp_slice,bench_cycles,22965
mdp_slice,bench_snapshots_per_kcycle,200
mdp_slice,bench_updates_per_kcycle,800
mdp_slice,cell_area_um2,10295.9
mdp_slice,core_area_um2,40553.7
mdp_slice,die_area_um2,41435.9
mdp_slice,excepted_endpoints,132
mdp_slice,exceptions,10
mdp_slice,hold_slack_ns,0.003108
mdp_slice,max_delays_ns,1.176
mdp_slice,period_ns,1.176
mdp_slice,power_mw,66.0551
mdp_slice,setup_slack_ns,0.016323
mdp_slice,synth_cells,63521
mdp_slice,timed_endpoints,59720
mdp_slice,wire_length_um,673385
