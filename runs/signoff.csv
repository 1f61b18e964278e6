name,figure,value
imc_chan,bench_latency_cycles,1024
imc_chan,bench_sample_interval_cycles,12
imc_chan,cell_area_um2,668766
imc_chan,core_area_um2,1.36576e+06
imc_chan,die_area_um2,1.38286e+06
imc_chan,excepted_endpoints,0
imc_chan,exceptions,2
imc_chan,hold_slack_ns,0.080843
imc_chan,period_ns,6.667
imc_chan,power_mw,35.9112
imc_chan,setup_slack_ns,0.531109
imc_chan,synth_cells,36759
imc_chan,timed_endpoints,44246
imc_chan,wire_length_um,2.0218e+06
imc_top,bench_latency_cycles,1024
imc_top,bench_sample_interval_cycles,12
imc_top,cell_area_um2,258826
imc_top,core_area_um2,6.25742e+06
imc_top,die_area_um2,6.36566e+06
imc_top,excepted_endpoints,16
imc_top,exceptions,4
imc_top,hold_slack_ns,0.118905
imc_top,max_delays_ns,5
imc_top,period_ns,6.667
imc_top,power_mw,149.781
imc_top,setup_slack_ns,0.379093
imc_top,synth_cells,6560
imc_top,timed_endpoints,24168
imc_top,wire_length_um,1.53742e+06
