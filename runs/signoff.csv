name,figure,value
mpla_chan,bench_fit_cycles,9185
mpla_chan,bench_predict_per_clock,1
mpla_chan,bench_restart_latency_apb_max,6
mpla_chan,bench_restart_latency_max,2
mpla_chan,bench_samples_per_clock,4
mpla_chan,bench_stop_latency_apb_max,4
mpla_chan,bench_stop_latency_max,0
mpla_chan,cell_area_um2,246466
mpla_chan,core_area_um2,1.43416e+06
mpla_chan,die_area_um2,1.46026e+06
mpla_chan,excepted_endpoints,5452
mpla_chan,exceptions,26
mpla_chan,hold_slack_ns,0.051398
mpla_chan,max_delays_ns,18
mpla_chan,period_ns,10
mpla_chan,power_mw,9.05865
mpla_chan,setup_slack_ns,1.07168
mpla_chan,synth_cells,8592
mpla_chan,timed_endpoints,15753
mpla_chan,wire_length_um,1.00252e+06
mpla_top,bench_core_reset_answer_ns,59.9
mpla_top,bench_core_reset_answer_pclk,3
mpla_top,bench_fit_cycles,9185
mpla_top,bench_predict_per_clock,1
mpla_top,bench_restart_latency_apb_max,6
mpla_top,bench_restart_latency_max,2
mpla_top,bench_samples_per_clock,4
mpla_top,bench_stop_latency_apb_max,4
mpla_top,bench_stop_latency_max,0
mpla_top,cell_area_um2,823291
mpla_top,core_area_um2,7.4856e+06
mpla_top,die_area_um2,7.53262e+06
mpla_top,excepted_endpoints,4542
mpla_top,exceptions,24
mpla_top,hold_slack_ns,0.057157
mpla_top,max_delays_ns,33
mpla_top,period_ns,10
mpla_top,power_mw,73.4801
mpla_top,setup_slack_ns,0.054165
mpla_top,synth_cells,37970
mpla_top,timed_endpoints,27232
mpla_top,wire_length_um,3.0003e+06
