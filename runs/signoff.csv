name,figure,value
acq_corr,bench_cancel_pass_cycles,2056
acq_corr,bench_search_pass_cycles,2066.67
acq_corr,cell_area_um2,342822
acq_corr,core_area_um2,1.06687e+06
acq_corr,die_area_um2,1.0845e+06
acq_corr,excepted_endpoints,0
acq_corr,exceptions,2
acq_corr,hold_slack_ns,0.051675
acq_corr,period_ns,8.333
acq_corr,power_mw,23.0495
acq_corr,setup_slack_ns,0.807391
acq_corr,synth_cells,16766
acq_corr,timed_endpoints,15778
acq_corr,wire_length_um,933144
acq_top,bench_cancel_pass_cycles,2056
acq_top,bench_search_pass_cycles,2066.67
acq_top,cell_area_um2,524151
acq_top,core_area_um2,5.7535e+06
acq_top,die_area_um2,5.86524e+06
acq_top,excepted_endpoints,135
acq_top,exceptions,23
acq_top,hold_slack_ns,0.042796
acq_top,max_delays_ns,24
acq_top,period_ns,8.333
acq_top,power_mw,124.446
acq_top,setup_slack_ns,0.169918
acq_top,synth_cells,25662
acq_top,timed_endpoints,20594
acq_top,wire_length_um,2.66439e+06
