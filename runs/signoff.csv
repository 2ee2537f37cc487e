name,figure,value
kaduna_corr,bench_segment_cycles,4096
kaduna_corr,cell_area_um2,1.08144e+06
kaduna_corr,core_area_um2,3.9129e+06
kaduna_corr,die_area_um2,4.08589e+06
kaduna_corr,excepted_endpoints,293
kaduna_corr,exceptions,17
kaduna_corr,hold_slack_ns,0.006857
kaduna_corr,max_delays_ns,93.595
kaduna_corr,period_ns,12.5
kaduna_corr,power_mw,96.2125
kaduna_corr,setup_slack_ns,0.143119
kaduna_corr,synth_cells,105889
kaduna_corr,timed_endpoints,59671
kaduna_corr,wire_length_um,5.62256e+06
