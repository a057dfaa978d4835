name,figure,value
jaluit_sre,bench_cycles_per_block,96.82
jaluit_sre,cell_area_um2,17639.6
jaluit_sre,core_area_um2,43463
jaluit_sre,die_area_um2,45396.9
jaluit_sre,excepted_endpoints,4
jaluit_sre,exceptions,4
jaluit_sre,hold_slack_ns,0.010861
jaluit_sre,max_delays_ns,0.42
jaluit_sre,period_ns,0.8417
jaluit_sre,power_mw,97.0777
jaluit_sre,setup_slack_ns,0.010799
jaluit_sre,synth_cells,92859
jaluit_sre,timed_endpoints,91856
jaluit_sre,wire_length_um,1.21355e+06
jaluit_sre_eco,bench_cycles_per_block,96.82
jaluit_sre_eco,cell_area_um2,17639.6
jaluit_sre_eco,core_area_um2,43463
jaluit_sre_eco,die_area_um2,45396.9
jaluit_sre_eco,excepted_endpoints,4
jaluit_sre_eco,exceptions,4
jaluit_sre_eco,hold_slack_ns,0.008128
jaluit_sre_eco,max_delays_ns,0.42
jaluit_sre_eco,period_ns,0.8417
jaluit_sre_eco,power_mw,97.0729
jaluit_sre_eco,setup_slack_ns,0.010794
jaluit_sre_eco,synth_cells,93990
jaluit_sre_eco,timed_endpoints,91840
jaluit_sre_eco,wire_length_um,1.21214e+06
