name,figure,value
acq_corr,bench_cancel_pass_cycles,2056
acq_corr,bench_search_pass_cycles,2066.67
acq_corr,cell_area_um2,350185
acq_corr,core_area_um2,1.07782e+06
acq_corr,die_area_um2,1.09554e+06
acq_corr,excepted_endpoints,0
acq_corr,exceptions,2
acq_corr,hold_slack_ns,0.050208
acq_corr,period_ns,8.333
acq_corr,power_mw,23.722
acq_corr,setup_slack_ns,0.914443
acq_corr,synth_cells,16976
acq_corr,timed_endpoints,16114
acq_corr,wire_length_um,940975
acq_top,bench_cancel_pass_cycles,2056
acq_top,bench_search_pass_cycles,2066.67
acq_top,cell_area_um2,507763
acq_top,core_area_um2,5.80042e+06
acq_top,die_area_um2,5.86524e+06
acq_top,excepted_endpoints,137
acq_top,exceptions,25
acq_top,hold_slack_ns,0.039561
acq_top,max_delays_ns,24
acq_top,period_ns,8.333
acq_top,power_mw,126.888
acq_top,setup_slack_ns,0.256377
acq_top,synth_cells,25153
acq_top,timed_endpoints,20634
acq_top,wire_length_um,2.53916e+06
