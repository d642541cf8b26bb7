# Channel partition, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, both at the tester's 25 MHz
create_clock -name ch_clk -period 40.0 [get_ports ch_clk]
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks {ch_clk core_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {ch_clk core_clk}]

# Shift with every clock gate open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, in ns from the mean clock arrival at this partition's
# registers. The functional budgets carry over, so that the top meets one
# set of numbers. In shift the period leaves them ample room.
set ch_clock [at_mean_arrival ch_clk]
set core_clock [at_mean_arrival core_clk]

# Sample bus
set sample_inputs [get_ports {smp_data[*] smp_mark}]
set_input_delay {*}$ch_clock -max 1.4 $sample_inputs
set_input_delay {*}$ch_clock -min -3.8 $sample_inputs

# Channel control, status and chain 0
set ch_inputs [get_ports {ch_rst_n run clear scan_in[0]}]
set ch_outputs [get_ports {idle busy sts_sat sts_locked scan_out[0]}]
set_input_delay {*}$ch_clock -max 3.5 $ch_inputs
set_input_delay {*}$ch_clock -min -0.2 $ch_inputs
set_output_delay {*}$ch_clock -max 3.5 $ch_outputs
set_output_delay {*}$ch_clock -min -0.2 $ch_outputs

# Readout and chain 1
set core_inputs [get_ports {core_rst_n rd_cmd_valid rd_cmd_phase[*] rd_cmd_all rd_rec_ready scan_in[1]}]
set core_outputs [get_ports {rd_up rd_cmd_done rd_cmd_refused rd_rec_valid rd_rec_sum[*] rd_rec_count[*] rd_rec_bin[*] rd_rec_phase[*] rd_rec_last scan_out[1]}]
set_input_delay {*}$core_clock -max 3.5 $core_inputs
set_input_delay {*}$core_clock -min -0.2 $core_inputs
set_output_delay {*}$core_clock -max 3.5 $core_outputs
set_output_delay {*}$core_clock -min -0.2 $core_outputs

# Timebase settings are static, as in the functional mode
set settings [get_ports {cfg_step[*] cfg_offset[*]}]
set_input_delay 0.0 {*}$ch_clock $settings
set_max_delay 10.0 -from $settings
set_false_path -hold -from $settings

# Readout crossing, channel to core. Synchronizer inputs, the Gray write
# pointer among them, stay within one core_clk period of each other.
set core_synchronizers [get_pins {u_reader/u_*_sync/sync_q*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ch_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks ch_clk] -to $core_synchronizers

# Records are read only after the pointer that follows them has crossed
set records [get_cells {u_control/fifo_words*}]
set_max_delay 8.0 -ignore_clock_latency -from $records -to [get_clocks core_clk]
set_false_path -hold -from $records -to [get_clocks core_clk]

# Readout crossing, core to channel. The Gray read pointer can change at
# every core_clk edge, so its bits too are bounded below the shorter of the
# two periods, one core_clk period.
set ch_synchronizers [get_pins {u_control/u_*_sync/sync_q*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $ch_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $ch_synchronizers

# Command fields are read only after their toggle has crossed
set command_fields [get_cells {u_reader/command_phase* u_reader/command_all*}]
set_max_delay 8.0 -ignore_clock_latency -from $command_fields -to [get_clocks ch_clk]
set_false_path -hold -from $command_fields -to [get_clocks ch_clk]
