# Top routing

source $::env(PROJECT_ROOT)/flow/top/views.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
set ::clock_tree_built 1
load_top_stage $::env(TOP_INPUT_DB)
source $::env(PROJECT_ROOT)/flow/common/routing.tcl

# Give the router more of every layer than the placer was told of. The plain
# channels between the partitions carry the strip's nets to the east region
# and the pclk tree to the strip, and with the shared adjustments the
# gcells in and beside them overflowed.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.05
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build/reports
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set hold_margin 0.10
set route_setup_margin 0.05

# Let the cells that a repair placed in a channel's strip join its fence,
# since the legalizer keeps every other cell out of the fence
proc join_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach cell [$block getInsts] {
      if {[$cell getGroup] ne "NULL" || [[$cell getMaster] isBlock]} continue
      lassign [$cell getLocation] x y
      if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
        $group addInst $cell
      }
    }
  }
}

# Put a diode beside each input of the partitions and beside each gate that
# a partition drives. The partition's abstract has no antenna figures, so
# the router cannot see the gates inside it, nor the wires inside it that
# reach the top's gates.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach chan_inst [find_macros $partition] {
  foreach iterm [$chan_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets [lmap load [$net getITerms] {
        expr {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] ? $load : [continue]}
      }]
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master antenna_partition_$diodes]
      if {[[$target getInst] isBlock]} {
        set box [[$target getInst] getBBox]
        set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - round(4.0 * $dbu) : [$box xMax] + round(4.0 * $dbu)}]
      }
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "Antennas: $diodes diodes beside the partitions' pins and the gates that they drive"
global_connect
legalize
check_placement -verbose

# Route globally
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/5_congestion_first.rpt
estimate_parasitics -global_routing
report_clock_slack $build/reports/5_grt_clocks_first.txt

# Repair what the routed wires changed, and route the changes. The scan
# enable and test mode are freed for the repair, as at the clock tree, and
# held low again after. Slew keeps half its limit in hand, since the diodes
# that the antenna repair adds come after it.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 50 -cap_margin 40
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
legalize
global_route -end_incremental -congestion_report_file $build/reports/5_congestion.rpt
global_connect
estimate_parasitics -global_routing
report_clock_slack $build/reports/5_grt_clocks.txt
set paths $build/reports/5_grt_paths.txt
file delete $paths
foreach command {
  "report_worst_slack -max"
  "report_tns -max"
  "report_worst_slack -min"
  "report_tns -min"
  "report_checks -path_delay max -group_path_count 20 -format end"
  "report_checks -path_delay min -group_path_count 20 -format end"
} {
  tee -file $paths -append $command
}

# Repair antennas by jumpers and by diodes beside the gates. The diode is
# barred from every other repair, so it is freed here.
unset_dont_use $antenna_cell
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
join_fences
check_placement -verbose
check_antennas -report_file $build/reports/5_grt_antennas.rpt

# Fill the rows before detailed routing, so that the router sees the fill.
# Decap cells are left out, since they break M1.b.
filler_placement $fill_cells
global_connect
write_db $build/5_grt.odb

# Route in detail, then repair what antennas are left and route again
set drc_report $build/reports/5_route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "Antenna repair, round $round after detailed route"
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  legalize
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/5_route_antennas.rpt
if {![design_is_routed]} {
  error "the top has unrouted nets"
}

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^violation type} [exec cat $drc_report]]
}
puts "Detailed route: $markers markers in $drc_report"
report_design_area
write_db $::env(TOP_OUTPUT_DB)
