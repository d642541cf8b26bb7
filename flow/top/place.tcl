# Top placement

source $::env(PROJECT_ROOT)/flow/top/views.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
load_top_stage $::env(TOP_INPUT_DB)
source $::env(PROJECT_ROOT)/flow/common/routing.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place the cells once, then the pins by the logic they face
set density 0.70
global_placement -skip_io -density $density

# Put each channel's pins on the west edge beside its partition
set placed {}
foreach inst [find_macros $partition] {
  regexp $partition_pattern [$inst getName] -> n
  set box [$inst getBBox]
  set ports [find_ports [lmap suffix $west_pins { string cat ch${n}_ $suffix }]]
  set_io_pin_constraint -pin_names [lmap bterm $ports { $bterm getName }] \
    -region left:[expr {double([$box yMin]) / $dbu}]-[expr {double([$box yMax]) / $dbu}]
  lappend placed {*}$ports
}

# Put the east pins on the stretches of the east edge beside the memories,
# APB to the south and the result stream to the north
set sram_boxes [lmap sram [find_macros $macros] { $sram getBBox }]
set stack_bottom [expr {double([tcl::mathfunc::min {*}[lmap box $sram_boxes { $box yMin }]]) / $dbu - $sram_halo}]
set stack_top [expr {double([tcl::mathfunc::max {*}[lmap box $sram_boxes { $box yMax }]]) / $dbu + $sram_halo}]
set south [find_ports $south_east_pins]
set north [find_ports $north_east_pins]
set_io_pin_constraint -pin_names [lmap bterm $south { $bterm getName }] \
  -region right:[expr {$stack_bottom - $east_stretch}]-$stack_bottom
set_io_pin_constraint -pin_names [lmap bterm $north { $bterm getName }] \
  -region right:$stack_top-[expr {$stack_top + $east_stretch}]
lappend placed {*}$south {*}$north

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set sides [llength [lsearch -all -exact $placed $bterm]]
  if {$sides != 1} {
    error "port [$bterm getName] is on $sides stretches"
  }
}
place_pins -hor_layers $pin_layers -ver_layers Metal2

# Place for timing and routability at the real clocks
global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement
write_db $build/4_gpl.odb

# Fence each channel's controller and port buffers into the strip beside
# its partition, where they meet its clock, reset and control pins. The
# fences are made after global placement, since the placer does not settle
# with them, and the legalizer then moves their cells in.
set halo [expr {round($partition_halo * $dbu)}]
foreach inst [find_macros $partition] {
  regexp $partition_pattern [$inst getName] -> n
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block channel$n]
  odb::dbBox_create $region [$core xMin] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]
  set group [odb::dbGroup_create $region channel$n]
  foreach cell [lindex [channel_cells $inst $n] 1] {
    $group addInst $cell
  }
}

# Repair slew, capacitance and fanout, and tie the new cells to the supplies
repair_design
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Count the channel cells that the legalizer left outside their fence
set outside 0
foreach region [$block getRegions] {
  set fence [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach cell [$group getInsts] {
      set box [$cell getBBox]
      if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
          [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
        incr outside
      }
    }
  }
}
if {$outside} {
  error "$outside channel cells lie outside their fences"
}
puts "Check: every channel controller and port buffer inside its fence"

# Report the utilization over the free area: the core less the partitions,
# the memories and the plain channels between the partitions
set partition_boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} \
  [lmap inst [find_macros $partition] { $inst getBBox }]]
set blocked 0.0
foreach box [concat $partition_boxes $sram_boxes] {
  set blocked [expr {$blocked + double([$box getDX]) * [$box getDY]}]
}
foreach below [lrange $partition_boxes 0 end-1] above [lrange $partition_boxes 1 end] {
  set blocked [expr {$blocked + double([$below getDX]) * ([$above yMin] - [$below yMax])}]
}
set free_area [expr {(double([$core dx]) * [$core dy] - $blocked) / $dbu / $dbu}]
set cell_area [std_cell_area]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
set report [open $build/reports/4_place.txt w]
set line [format "Placed: %d cells, %.0f um2, utilization %.2f%% of %.0f um2 free area" \
  $cells $cell_area [expr {100.0 * $cell_area / $free_area}] $free_area]
puts $line
puts $report $line
close $report

# Report setup, worst at the slow corner
set paths $build/reports/4_place_paths.txt
file delete $paths
foreach command {
  "report_worst_slack -max"
  "report_tns -max"
  "report_checks -path_delay max -group_path_count 20 -format end"
  "report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}"
} {
  tee -file $paths -append $command
}

# Hold the placed design to its constraints and macros. The two resets have
# no input delay, being bounded by set_max_delay alone, so that part of
# check_setup is left out.
if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
  -loops -generated_clocks]} {
  error "check_setup found constraint gaps"
}
check_crossings {ch0_clk ch1_clk ch2_clk ch3_clk core_clk pclk}
check_macros [concat $macros $partition]
check_supplies {VDD VSS}

write_db $::env(TOP_OUTPUT_DB)
