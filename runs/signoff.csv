name,figure,value
imc_chan,bench_latency_cycles,1024
imc_chan,bench_sample_interval_cycles,12
imc_chan,cell_area_um2,834484
imc_chan,core_area_um2,1.76807e+06
imc_chan,die_area_um2,1.79428e+06
imc_chan,excepted_endpoints,0
imc_chan,exceptions,2
imc_chan,hold_slack_ns,0.091045
imc_chan,period_ns,6.667
imc_chan,power_mw,47.371
imc_chan,setup_slack_ns,0.338729
imc_chan,synth_cells,48840
imc_chan,timed_endpoints,54198
imc_chan,wire_length_um,2.98083e+06
imc_top,bench_latency_cycles,1024
imc_top,bench_sample_interval_cycles,12
imc_top,cell_area_um2,257498
imc_top,core_area_um2,8.10065e+06
imc_top,die_area_um2,8.22631e+06
imc_top,excepted_endpoints,16
imc_top,exceptions,4
imc_top,hold_slack_ns,0.120393
imc_top,max_delays_ns,5
imc_top,period_ns,6.667
imc_top,power_mw,194.953
imc_top,setup_slack_ns,0.359587
imc_top,synth_cells,6572
imc_top,timed_endpoints,24168
imc_top,wire_length_um,1.5917e+06
