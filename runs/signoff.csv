name,figure,value
jaluit_sre,bench_cycles_per_block,96.82
jaluit_sre,cell_area_um2,17652.7
jaluit_sre,core_area_um2,43463
jaluit_sre,die_area_um2,45396.9
jaluit_sre,excepted_endpoints,4
jaluit_sre,exceptions,3
jaluit_sre,hold_slack_ns,0.010649
jaluit_sre,max_delays_ns,0.42
jaluit_sre,period_ns,0.8417
jaluit_sre,power_mw,97.7954
jaluit_sre,setup_slack_ns,0.021505
jaluit_sre,synth_cells,92882
jaluit_sre,timed_endpoints,114500
jaluit_sre,wire_length_um,1.20788e+06
jaluit_sre_eco_trial,bench_cycles_per_block,96.82
jaluit_sre_eco_trial,cell_area_um2,17652.7
jaluit_sre_eco_trial,core_area_um2,43463
jaluit_sre_eco_trial,die_area_um2,45396.9
jaluit_sre_eco_trial,excepted_endpoints,4
jaluit_sre_eco_trial,exceptions,3
jaluit_sre_eco_trial,hold_slack_ns,0.010649
jaluit_sre_eco_trial,max_delays_ns,0.42
jaluit_sre_eco_trial,period_ns,0.8417
jaluit_sre_eco_trial,power_mw,97.7954
jaluit_sre_eco_trial,setup_slack_ns,0.021505
jaluit_sre_eco_trial,synth_cells,92870
jaluit_sre_eco_trial,timed_endpoints,114500
jaluit_sre_eco_trial,wire_length_um,1.20788e+06
