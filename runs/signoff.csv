name,figure,value
kaduna_corr,bench_segment_cycles,4096
kaduna_corr,cell_area_um2,1.04152e+06
kaduna_corr,core_area_um2,4.66377e+06
kaduna_corr,die_area_um2,4.85648e+06
kaduna_corr,excepted_endpoints,19146
kaduna_corr,exceptions,16
kaduna_corr,hold_slack_ns,-0.120889
kaduna_corr,max_delays_ns,93.595
kaduna_corr,period_ns,12.5
kaduna_corr,power_mw,100.31
kaduna_corr,setup_slack_ns,-12.1837
kaduna_corr,synth_cells,102344
kaduna_corr,timed_endpoints,56837
kaduna_corr,wire_length_um,6.56746e+06
