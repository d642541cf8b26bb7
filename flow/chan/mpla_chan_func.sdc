# Channel partition, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name ch_clk -period 10.0 [get_ports ch_clk]
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks ch_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {ch_clk core_clk}]

# The forwarded channel clock has a duty cycle of 45% to 55%, so a half-cycle
# path between its edges can be 0.5 ns shorter than the ideal waveform shows.
set_clock_uncertainty -setup 0.800 -rise_from ch_clk -fall_to ch_clk
set_clock_uncertainty -setup 0.800 -fall_from ch_clk -rise_to ch_clk
set_clock_uncertainty -hold 0.550 -rise_from ch_clk -fall_to ch_clk
set_clock_uncertainty -hold 0.550 -fall_from ch_clk -rise_to ch_clk

# Test mode stays off, so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, in ns from the mean clock arrival at this partition's
# registers. The top balances each domain across both levels, its own
# registers against these, so a port path at the top starts or ends at a
# register clocked within the 0.5 ns skew of that mean, for ch_clk and
# core_clk alike. The top spends 0.3 ns to 3.0 ns on its side of a port path
# (clock to output, logic and route to the pin, or route, logic and setup
# from it).
#   input:   max 0.5 + 3.0 = 3.5        min -0.5 + 0.3 = -0.2
#   output:  max 3.0 + 0.5 = 3.5        min 0.3 - 0.5 = -0.2
set ch_clock [at_mean_arrival ch_clk]
set core_clock [at_mean_arrival core_clk]

# Sample bus. It changes 1.0 ns to 4.0 ns after the rising edge at the top's
# pins, which is 4.6 ns ahead of the mean arrival here, within the 0.5 ns skew,
# and the top takes 0.3 ns to 1.5 ns to bring it to these pins.
#   max 4.0 - 4.1 + 1.5 = 1.4                   min 1.0 - 5.1 + 0.3 = -3.8
# The bus is captured on the falling edge, half a cycle later.
set sample_inputs [get_ports {smp_data[*] smp_mark}]
set_input_delay {*}$ch_clock -max 1.4 $sample_inputs
set_input_delay {*}$ch_clock -min -3.8 $sample_inputs

# Channel control and status
set ch_inputs [get_ports {ch_rst_n run clear scan_in[0]}]
set ch_outputs [get_ports {idle busy sts_sat sts_locked scan_out[0]}]
set_input_delay {*}$ch_clock -max 3.5 $ch_inputs
set_input_delay {*}$ch_clock -min -0.2 $ch_inputs
set_output_delay {*}$ch_clock -max 3.5 $ch_outputs
set_output_delay {*}$ch_clock -min -0.2 $ch_outputs

# Readout command and records
set core_inputs [get_ports {core_rst_n rd_cmd_valid rd_cmd_phase[*] rd_cmd_all rd_rec_ready scan_in[1]}]
set core_outputs [get_ports {rd_up rd_cmd_done rd_cmd_refused rd_rec_valid rd_rec_sum[*] rd_rec_count[*] rd_rec_bin[*] rd_rec_phase[*] rd_rec_last scan_out[1]}]
set_input_delay {*}$core_clock -max 3.5 $core_inputs
set_input_delay {*}$core_clock -min -0.2 $core_inputs
set_output_delay {*}$core_clock -max 3.5 $core_outputs
set_output_delay {*}$core_clock -min -0.2 $core_outputs

# Timebase settings. The register block writes them only while the channel
# is stopped and in reset, and they are read only after reset is released, so
# they need no cycle timing. They take ch_clk only so that the bound below,
# which keeps their routes short, has paths to apply to.
set settings [get_ports {cfg_step[*] cfg_offset[*]}]
set_input_delay 0.0 {*}$ch_clock $settings
set_max_delay 10.0 -from $settings
set_false_path -hold -from $settings

# Scan enable. It is low throughout this mode, but is left free so that the
# shift paths through the scan inputs are timed, and repaired for hold, with
# the functional clocks. Being static here, it is bounded like the settings.
set scan_enable [get_ports scan_en]
set_input_delay 0.0 {*}$ch_clock $scan_enable
set_max_delay 10.0 -from $scan_enable
set_false_path -hold -from $scan_enable

# The scan inputs reach a register only while scan_en is high, which the
# shift mode times at its own period. Their setup here is not a real path:
# chain 0 starts on a falling-edge register, half a cycle from its port.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Readout crossing, channel to core. Synchronizer inputs, including the Gray
# write pointer, are bounded below one core_clk period so that the bits of a
# pointer reach the first stage within one sampling edge of each other.
set core_synchronizers [get_pins {u_reader/u_*_sync/sync_q*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ch_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks ch_clk] -to $core_synchronizers

# A record is read only after the write pointer that follows it has passed
# the synchronizer, so its bits need only the same bound.
set records [get_cells {u_control/fifo_words*}]
set_max_delay 8.0 -ignore_clock_latency -from $records -to [get_clocks core_clk]
set_false_path -hold -from $records -to [get_clocks core_clk]

# Readout crossing, core to channel. The Gray read pointer can change at
# every core_clk edge, so its bits too are bounded below the shorter of the
# two periods, one core_clk period.
set ch_synchronizers [get_pins {u_control/u_*_sync/sync_q*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $ch_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $ch_synchronizers

# The command fields are read only after their toggle has passed the
# synchronizer, so they need only the same bound.
set command_fields [get_cells {u_reader/command_phase* u_reader/command_all*}]
set_max_delay 8.0 -ignore_clock_latency -from $command_fields -to [get_clocks ch_clk]
set_false_path -hold -from $command_fields -to [get_clocks ch_clk]
