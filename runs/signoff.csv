name,figure,value
kaduna_corr,bench_segment_cycles,4096
kaduna_corr,cell_area_um2,1.08253e+06
kaduna_corr,core_area_um2,3.9129e+06
kaduna_corr,die_area_um2,4.08589e+06
kaduna_corr,excepted_endpoints,509
kaduna_corr,exceptions,17
kaduna_corr,hold_slack_ns,0.008112
kaduna_corr,max_delays_ns,93.595
kaduna_corr,period_ns,12.5
kaduna_corr,power_mw,96.5248
kaduna_corr,setup_slack_ns,0.089781
kaduna_corr,synth_cells,104881
kaduna_corr,timed_endpoints,59585
kaduna_corr,wire_length_um,5.5198e+06
