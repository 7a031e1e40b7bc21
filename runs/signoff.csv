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
