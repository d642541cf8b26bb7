name,figure,value
mpla_chan,bench_fit_cycles,9185
mpla_chan,bench_predict_per_clock,1
mpla_chan,bench_restart_latency_max,5
mpla_chan,bench_samples_per_clock,4
mpla_chan,bench_stop_latency_max,3
mpla_chan,cell_area_um2,265254
mpla_chan,core_area_um2,1.437e+06
mpla_chan,die_area_um2,1.46302e+06
mpla_chan,excepted_endpoints,5458
mpla_chan,exceptions,26
mpla_chan,hold_slack_ns,0.062081
mpla_chan,max_delays_ns,27
mpla_chan,period_ns,10
mpla_chan,power_mw,9.80389
mpla_chan,setup_slack_ns,1.36533
mpla_chan,synth_cells,8852
mpla_chan,timed_endpoints,15734
mpla_chan,wire_length_um,1.05636e+06
