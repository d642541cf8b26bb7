name,figure,value
mpla_chan,bench_fit_cycles,9185
mpla_chan,bench_predict_per_clock,1
mpla_chan,bench_restart_latency_apb_max,6
mpla_chan,bench_restart_latency_max,2
mpla_chan,bench_samples_per_clock,4
mpla_chan,bench_stop_latency_apb_max,4
mpla_chan,bench_stop_latency_max,0
mpla_chan,cell_area_um2,247666
mpla_chan,core_area_um2,1.437e+06
mpla_chan,die_area_um2,1.46302e+06
mpla_chan,excepted_endpoints,5458
mpla_chan,exceptions,26
mpla_chan,hold_slack_ns,0.05027
mpla_chan,max_delays_ns,27
mpla_chan,period_ns,10
mpla_chan,power_mw,8.93448
mpla_chan,setup_slack_ns,1.36587
mpla_chan,synth_cells,8852
mpla_chan,timed_endpoints,15734
mpla_chan,wire_length_um,1.01851e+06
mpla_top,bench_fit_cycles,9185
mpla_top,bench_predict_per_clock,1
mpla_top,bench_restart_latency_apb_max,6
mpla_top,bench_restart_latency_max,2
mpla_top,bench_samples_per_clock,4
mpla_top,bench_stop_latency_apb_max,4
mpla_top,bench_stop_latency_max,0
mpla_top,cell_area_um2,814733
mpla_top,core_area_um2,7.50536e+06
mpla_top,die_area_um2,7.5524e+06
mpla_top,excepted_endpoints,4644
mpla_top,exceptions,24
mpla_top,hold_slack_ns,0.056833
mpla_top,max_delays_ns,33
mpla_top,period_ns,10
mpla_top,power_mw,72.2643
mpla_top,setup_slack_ns,0.012371
mpla_top,synth_cells,37983
mpla_top,timed_endpoints,27335
mpla_top,wire_length_um,2.98077e+06
