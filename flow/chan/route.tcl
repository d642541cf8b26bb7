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

# Route globally and report the overflow
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/5_congestion_first.rpt
estimate_parasitics -global_routing
puts "After global route:"
report_worst_slack -max
report_worst_slack -min

# Repair what the routed wires changed, then route again from scratch,
# which takes under a minute here
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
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

# Protect long nets with diodes, which the repair places beside the gates
unset_dont_use $antenna_cell
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/reports/5_grt_antennas.rpt

# Fill the rows ahead of detailed routing, which then routes around the
# fill cells' rails. Decap cells are left out, since they break M1.b.
filler_placement $fill_cells
global_connect
write_db $build/5_global_route.odb

# Route in detail. A round of antenna repair after it reroutes the nets
# that the diodes moved.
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
