name,figure,value
imc_chan,bench_latency_cycles,1024
imc_chan,bench_sample_interval_cycles,12
imc_chan,cell_area_um2,659554
imc_chan,core_area_um2,1.36384e+06
imc_chan,die_area_um2,1.3866e+06
imc_chan,excepted_endpoints,0
imc_chan,exceptions,2
imc_chan,hold_slack_ns,0.081112
imc_chan,period_ns,6.667
imc_chan,power_mw,35.6815
imc_chan,setup_slack_ns,0.417909
imc_chan,synth_cells,36668
imc_chan,timed_endpoints,44234
imc_chan,wire_length_um,2.19908e+06
imc_chan_eco,bench_latency_cycles,1024
imc_chan_eco,bench_sample_interval_cycles,12
imc_chan_eco,cell_area_um2,659554
imc_chan_eco,core_area_um2,1.36384e+06
imc_chan_eco,die_area_um2,1.3866e+06
imc_chan_eco,excepted_endpoints,0
imc_chan_eco,exceptions,2
imc_chan_eco,hold_slack_ns,0.081112
imc_chan_eco,period_ns,6.667
imc_chan_eco,power_mw,35.6822
imc_chan_eco,setup_slack_ns,0.417909
imc_chan_eco,synth_cells,36759
imc_chan_eco,timed_endpoints,44238
imc_chan_eco,wire_length_um,2.19942e+06
imc_top,bench_latency_cycles,1024
imc_top,bench_sample_interval_cycles,12
imc_top,cell_area_um2,228553
imc_top,core_area_um2,6.22687e+06
imc_top,die_area_um2,6.33703e+06
imc_top,excepted_endpoints,16
imc_top,exceptions,4
imc_top,hold_slack_ns,0.118129
imc_top,max_delays_ns,5
imc_top,period_ns,6.667
imc_top,power_mw,147.033
imc_top,setup_slack_ns,0.513737
imc_top,synth_cells,6539
imc_top,timed_endpoints,24168
imc_top,wire_length_um,1.01287e+06
imc_top_eco,bench_latency_cycles,1024
imc_top_eco,bench_sample_interval_cycles,12
imc_top_eco,cell_area_um2,228553
imc_top_eco,core_area_um2,6.22687e+06
imc_top_eco,die_area_um2,6.33703e+06
imc_top_eco,excepted_endpoints,16
imc_top_eco,exceptions,4
imc_top_eco,hold_slack_ns,0.118129
imc_top_eco,max_delays_ns,5
imc_top_eco,period_ns,6.667
imc_top_eco,power_mw,147.036
imc_top_eco,setup_slack_ns,0.511351
imc_top_eco,synth_cells,6563
imc_top_eco,timed_endpoints,24168
imc_top_eco,wire_length_um,1.01428e+06
