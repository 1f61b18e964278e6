name,figure,value
imc_chan,bench_latency_cycles,1024
imc_chan,bench_sample_interval_cycles,12
imc_chan,cell_area_um2,707248
imc_chan,core_area_um2,1.60553e+06
imc_chan,die_area_um2,1.63312e+06
imc_chan,excepted_endpoints,0
imc_chan,exceptions,2
imc_chan,hold_slack_ns,0.092018
imc_chan,period_ns,7.35
imc_chan,power_mw,40.5858
imc_chan,setup_slack_ns,0.408793
imc_chan,synth_cells,41356
imc_chan,timed_endpoints,43374
imc_chan,wire_length_um,2.43478e+06
imc_top,bench_latency_cycles,1024
imc_top,bench_sample_interval_cycles,12
imc_top,cell_area_um2,224692
imc_top,core_area_um2,7.34868e+06
imc_top,die_area_um2,7.46766e+06
imc_top,excepted_endpoints,16
imc_top,exceptions,4
imc_top,hold_slack_ns,0.141281
imc_top,max_delays_ns,5
imc_top,period_ns,7.35
imc_top,power_mw,171.895
imc_top,setup_slack_ns,0.69891
imc_top,synth_cells,6681
imc_top,timed_endpoints,23908
imc_top,wire_length_um,1.08115e+06
imc_top_eco,bench_latency_cycles,1024
imc_top_eco,bench_sample_interval_cycles,12
imc_top_eco,cell_area_um2,227215
imc_top_eco,core_area_um2,7.34868e+06
imc_top_eco,die_area_um2,7.46766e+06
imc_top_eco,excepted_endpoints,16
imc_top_eco,exceptions,4
imc_top_eco,hold_slack_ns,0.139058
imc_top_eco,max_delays_ns,5
imc_top_eco,period_ns,7.35
imc_top_eco,power_mw,171.936
imc_top_eco,setup_slack_ns,0.581243
imc_top_eco,synth_cells,6873
imc_top_eco,timed_endpoints,23940
imc_top_eco,wire_length_um,1.12118e+06
