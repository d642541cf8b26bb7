# mpla_top functional mode

# Channel clocks
foreach channel {0 1 2 3} {
  create_clock -name ch${channel}_clk -period 10.0 [get_ports ch${channel}_clk]
}

# Core and APB clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Uncertainty, 3% of the period for setup
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] $clock
  set_clock_uncertainty -hold 0.05 $clock
}

# The forwarded channel clock may have a duty cycle of 45% to 55%, so paths
# between its two edges get another 0.5 ns on top of the uncertainty above.
foreach channel {0 1 2 3} {
  set clock [get_clocks ch${channel}_clk]
  set_clock_uncertainty -rise_from $clock -fall_to $clock -setup 0.80
  set_clock_uncertainty -rise_from $clock -fall_to $clock -hold 0.55
  set_clock_uncertainty -fall_from $clock -rise_to $clock -setup 0.80
  set_clock_uncertainty -fall_from $clock -rise_to $clock -hold 0.55
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan is off in functional mode, which opens no clock gate and leaves every
# reset synchronizer in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# Sample bus, against the clock at the pins
foreach channel {0 1 2 3} {
  set samples [get_ports [list ch${channel}_data* ch${channel}_mark]]
  set_input_delay -clock ch${channel}_clk -min 1.0 $samples
  set_input_delay -clock ch${channel}_clk -max 4.0 $samples
}

# Result stream
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -min 0.0 [get_ports res_tready]
set_input_delay {*}$core -max 3.9 [get_ports res_tready]
set_output_delay {*}$core -min 0.0 [get_ports {res_tdata* res_tvalid res_tlast}]
set_output_delay {*}$core -max 3.9 [get_ports {res_tdata* res_tvalid res_tlast}]

# APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_output_delay {*}$apb -min 0.0 $apb_outputs
set_output_delay {*}$apb -max 8.0 $apb_outputs

# Scan ports, chains 0 to 3 on the channel clocks, 4 on core_clk, 5 on pclk
set chain_clocks {ch0_clk ch1_clk ch2_clk ch3_clk core_clk pclk}
# (counted, like every other port, from the registers' mean clock arrival)
foreach clock $chain_clocks chain {0 1 2 3 4 5} {
  set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
}

# Both resets are asserted asynchronously and released through a synchronizer
# in every domain that they reach, so their ports are only bounded, to below
# the shortest destination period. No hold check applies to them.
set reset_ports [get_ports {presetn core_rst_n}]
set_max_delay 4.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Find the first stage of every synchronizer, that is, each flop of a sync_q
# chain whose data, followed back through buffers, does not come from the
# same chain. The reset synchronizers start from a tie cell and have no
# crossing path.
set first_stages {}
foreach register [get_cells -hierarchical *sync_q*] {
  if {![regexp {^(.*[./])sync_q\[} [get_full_name $register] -> chain]} continue
  set data [get_pins -of_objects $register -filter "direction == input && name == D"]
  if {![llength $data]} continue
  set pin $data
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} break
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  if {[llength $driver] != 1} continue
  if {[string first "${chain}sync_q\[" [get_full_name $cell]] == 0} continue
  if {[string match sg13g2_tie* [get_property $cell ref_name]]} continue
  lappend first_stages $data
}

# Bound every crossing into a synchronizer, Gray pointers included, to 4 ns.
# That is under half the shortest period, so a pointer's bits also arrive
# within one period of either clock. Hold does not apply across the crossing.
set_max_delay 4.0 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# The timebase settings are written only while their channel is stopped, and
# enter the partition without a synchronizer. Bound them below one channel
# period, counting the partition's own part as its timing view gives it.
set settings [get_pins {u_chan*/cfg_step* u_chan*/cfg_offset*}]
set_max_delay 9.0 -ignore_clock_latency -to $settings
set_false_path -hold -to $settings

# The register bridge's request and answer, and the pattern words, are read
# only after their toggle or write pointer has passed a synchronizer, so they
# need only the same bound.
set requests [get_cells -hierarchical {*payload_q* *storage_q*}]
set_max_delay 4.0 -ignore_clock_latency -from $requests -to [get_clocks core_clk]
set_false_path -hold -from $requests -to [get_clocks core_clk]
set answers [get_cells -hierarchical {*answer_data_q* *answer_error_q*}]
set_max_delay 4.0 -ignore_clock_latency -from $answers -to [get_clocks pclk]
set_false_path -hold -from $answers -to [get_clocks pclk]
