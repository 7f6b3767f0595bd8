name,figure,value
wadmal_acq,bench_burst_cycles,1118
wadmal_acq,bench_phase_cycles,7
wadmal_acq,bench_solve_cycles,530
wadmal_acq,cell_area_um2,11315.8
wadmal_acq,core_area_um2,20483.9
wadmal_acq,die_area_um2,21973.1
wadmal_acq,excepted_endpoints,1436
wadmal_acq,exceptions,38
wadmal_acq,hold_slack_ns,0.006597
wadmal_acq,max_delays_ns,9.10391
wadmal_acq,period_ns,0.888889
wadmal_acq,power_mw,27.0359
wadmal_acq,setup_slack_ns,0.013484
wadmal_acq,synth_cells,78287
wadmal_acq,timed_endpoints,44936
wadmal_acq,wire_length_um,501474
