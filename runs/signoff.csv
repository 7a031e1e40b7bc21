name,figure,value
detect,bench_fft_cycles,1375
detect,bench_refine_cycles,11
detect,bench_samples_per_cycle,1
detect,cell_area_um2,285305
detect,core_area_um2,1.54484e+06
detect,die_area_um2,1.57287e+06
detect,excepted_endpoints,2040
detect,exceptions,8
detect,hold_slack_ns,0.061153
detect,max_delays_ns,12
detect,period_ns,12
detect,power_mw,52.3203
detect,setup_slack_ns,0.50534
detect,synth_cells,35600
detect,timed_endpoints,21051
detect,wire_length_um,1.36198e+06
excise,bench_fft_cycles,1375
excise,bench_refine_cycles,11
excise,bench_samples_per_cycle,1
excise,cell_area_um2,540167
excise,core_area_um2,1.24457e+06
excise,die_area_um2,1.27056e+06
excise,excepted_endpoints,7282
excise,exceptions,8
excise,hold_slack_ns,0.058438
excise,max_delays_ns,12
excise,period_ns,12
excise,power_mw,43.2075
excise,setup_slack_ns,0.178856
excise,synth_cells,80914
excise,timed_endpoints,31662
excise,wire_length_um,2.19354e+06
