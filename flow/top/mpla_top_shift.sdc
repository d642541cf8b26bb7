# mpla_top scan shift mode

# Clocks, every one at the tester's 25 MHz
foreach name {ch0_clk ch1_clk ch2_clk ch3_clk core_clk pclk} {
  create_clock -name $name -period 40.0 [get_ports $name]
}
set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift with every clock gate open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port gets a fifth of the period on its own clock in shift. The scan
# chains follow their domains: 0 to 3 the channel clocks, 4 core_clk and
# 5 pclk.
set groups {
  ch0_clk {ch0_data* ch0_mark scan_in[0] scan_out[0]}
  ch1_clk {ch1_data* ch1_mark scan_in[1] scan_out[1]}
  ch2_clk {ch2_data* ch2_mark scan_in[2] scan_out[2]}
  ch3_clk {ch3_data* ch3_mark scan_in[3] scan_out[3]}
  core_clk {res_* scan_in[4] scan_out[4]}
  pclk {apb_* scan_in[5] scan_out[5]}
}
dict for {clock names} $groups {
  set ports [get_ports $names]
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min 0.0 $inputs
  set_input_delay {*}$outside -max 8.0 $inputs
  set_output_delay {*}$outside -min 0.0 $outputs
  set_output_delay {*}$outside -max 8.0 $outputs
}

# Both resets are asynchronous. In test mode they reach every register
# directly, past the bypassed synchronizers, and stay released while
# shifting, so their ports are only bounded, to half the period.
set reset_ports [get_ports {presetn core_rst_n}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_ports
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
