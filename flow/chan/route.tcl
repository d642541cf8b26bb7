# Channel partition routing

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/chan/settings.tcl
set_thread_count $::env(NUM_CORES)
set build $::env(BUILD_DIR)
load_stage $build/4_cts.odb $macros $::env(SDC_FILE) 1
source $::env(PROJECT_ROOT)/flow/common/routing.tcl
file mkdir $build/reports

# Give the router more of Metal3 and Metal5 than the placer was told of. The
# supply straps' via stacks cut the strip's horizontal tracks every 73 um,
# and with the shared adjustments a few grid cells beside them overflowed,
# which stopped the incremental routing of the antenna repair (GRT-0232).
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal5 0.10

# Repair slew and capacitance from the placement's estimate, with 40% in
# hand. The global routes' estimate is too low on long nets: the longest
# register output (lanes[3].u_lane/port_accumulate) read 0.11 pF from the
# routes and 0.21 pF from the placement, and was extracted at 0.29 pF.
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 40

# Repair test_mode's nets too, which its case analysis hides from the
# repair. Unbuffered, the port ran 2.7 mm to the lanes and one inverter of
# it drove 19 loads with 0.36 pF, above the kit's 0.3 pF.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 40 -cap_margin 40
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Route globally and report the overflow
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/5_congestion_first.rpt
estimate_parasitics -global_routing
puts "After global route:"
report_worst_slack -max
report_worst_slack -min

# Repair timing on the routed wires, then route again from scratch, which
# takes under a minute here
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set bank_clock_terms {}
foreach bank [find_macros $macros] {
  foreach pin $bank_clock_pins {
    lappend bank_clock_terms [get_pins [$bank getName]/$pin]
  }
}
set_clock_uncertainty -hold $bank_hold_uncertainty $bank_clock_terms
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $bank_clock_terms

# Give the output ports a hold margin too. repair_timing -hold leaves port
# endpoints alone, and the routed port paths came out up to 0.12 ns below
# the estimate here, so each output buffer whose port has less than 0.2 ns
# gets hold buffers ahead of it, one at a time.
set port_hold_margin 0.20
set port_hold_cell sg13g2_dlygate4sd1_1
set port_hold_steps 3
set port_hold_count 0
foreach port [get_ports -filter "direction == output"] {
  set port_name [get_full_name $port]
  for {set step 0} {$step < $port_hold_steps} {incr step} {
    set paths [find_timing_paths -path_delay min -scenes fast -to $port]
    if {![llength $paths]} {
      break
    }
    set slack [[lindex $paths 0] slack]
    if {$slack >= $port_hold_margin * 1e-9} {
      break
    }
    set driver [get_pins -of_objects [get_nets $port_name] -filter "direction == output"]
    set buffer_pin [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    insert_buffer -buffer_cell $port_hold_cell -load_pins [list $buffer_pin] \
      -buffer_name port_hold_$port_hold_count
    puts [format "Port hold: %s at %.3f ns, hold buffer port_hold_%d" $port_name [expr {$slack * 1e9}] \
      $port_hold_count]
    incr port_hold_count
  }
}
puts "Port hold: $port_hold_count hold buffers ahead of output buffers"
detailed_placement
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/5_congestion.rpt
global_connect
estimate_parasitics -global_routing
puts "After repair at global route:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $build/reports/5_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $build/reports/5_grt_hold.rpt

# Repair antennas by jumpers and by diodes beside the gates. The diode is
# barred from every other repair, so it is freed here.
unset_dont_use $antenna_cell
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/reports/5_grt_antennas.rpt

# Fill the rows before detailed routing, so that the router sees the fill.
# Decap cells are left out, since they break M1.b.
filler_placement $fill_cells
global_connect
write_db $build/5_global_route.odb

# Route in detail, then repair what antennas are left and route again
set drc_report $build/reports/5_route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "Antenna repair, round $round after detailed route"
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/5_route_antennas.rpt
if {![design_is_routed]} {
  error "the partition has unrouted nets"
}

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^violation type} [exec cat $drc_report]]
}
puts "Detailed route: $markers markers in $drc_report"
report_design_area
write_db $build/5_route.odb
