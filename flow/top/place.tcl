# Top placement

source $::env(PROJECT_ROOT)/flow/top/views.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
load_top_stage $::env(TOP_INPUT_DB)
source $::env(PROJECT_ROOT)/flow/common/routing.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Hold each channel's controller and port buffers in the strip beside its
# partition, where they meet its clock, reset and control pins, and keep all
# other cells out of the strip. The placer does not settle with fences, so
# the cells are fixed in the strip, and the fence is a blockage, until global
# placement is done. A cell on a net of a partition pin stands against the
# partition, level with the pin, and the controller's other cells are spread
# at a third of full density about the middle of the strip. Packed into one
# block, they drew every wire of the channel to it, and global routing
# overflowed there.
set halo [expr {round($partition_halo * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fences {}
foreach inst [find_macros $partition] {
  regexp $partition_pattern [$inst getName] -> n
  set box [$inst getBBox]
  set fence [list [$core xMin] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
  set members [lindex [channel_cells $inst $n] 1]
  lassign $fence x1 y1 x2 y2

  # Find the row of the partition pin that each cell meets
  set pin_rows {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set shape [[$iterm getMTerm] getBBox]
    if {$shape eq "NULL" || [$shape xMin] != 0} continue
    lassign [$iterm getAvgXY] found x y
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![dict exists $pin_rows $cell] && $cell in $members} {
        dict set pin_rows $cell [expr {($y - [$core yMin]) / $row_height}]
      }
    }
  }

  # Fill each row from the partition side for pin cells and from the west
  # for the rest
  set low [expr {($y1 - [$core yMin] + $row_height - 1) / $row_height}]
  set high [expr {($y2 - [$core yMin]) / $row_height - 1}]
  set middle [expr {($low + $high) / 2}]
  set left {}
  set right {}
  for {set row $low} {$row <= $high} {incr row} {
    dict set left $row $x1
    dict set right $row $x2
  }
  set ordered [concat [lmap cell $members { expr {[dict exists $pin_rows $cell] ? $cell : [continue]} }] \
    [lmap cell $members { expr {[dict exists $pin_rows $cell] ? [continue] : $cell} }]]
  foreach cell $ordered {
    set width [[$cell getMaster] getWidth]
    set against [dict exists $pin_rows $cell]
    set target [expr {$against ? [dict get $pin_rows $cell] : $middle}]
    set target [expr {min($high, max($low, $target))}]
    set placed 0
    for {set step 0} {!$placed && $step <= $high - $low} {incr step} {
      foreach row [list [expr {$target + $step}] [expr {$target - $step}]] {
        if {$row < $low || $row > $high} continue
        set free_left [dict get $left $row]
        set free_right [dict get $right $row]
        if {$free_right - $free_left < $width} continue
        if {$against} {
          set x [expr {$free_right - $width}]
          dict set right $row $x
        } else {
          set x $free_left
          dict set left $row [expr {min($free_right, $x + 3 * $width)}]
        }
        $cell setLocation $x [expr {[$core yMin] + $row * $row_height}]
        $cell setPlacementStatus FIRM
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no room in the strip of channel $n for [$cell getName]"
    }
  }
  puts [format "Channel %d: %d strip cells, %d of them level with their partition pin" \
    $n [llength $members] [dict size $pin_rows]]
  set blockage [odb::dbBlockage_create $block {*}$fence]
  lappend fences [list $n $fence $members $blockage]
}

# Place the cells once, then the pins by the logic they face
global_placement -skip_io -density $placement_density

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
global_placement -timing_driven -routability_driven -density $placement_density
estimate_parasitics -placement
write_db $build/4_gpl.odb

# Move the cells that global placement left over a partition, a plain
# channel or a strip to the east region's edge, level with where they were.
# Drawn west by the strip's nets, some 200 register-block cells stay there at
# the placer's final overflow, and the legalizer found no room for them
# nearer. The strip's own cells are fixed by now.
set partition_boxes [lmap inst [find_macros $partition] { $inst getBBox }]
set east_edge [expr {[tcl::mathfunc::max {*}[lmap box $partition_boxes { $box xMax }]] + $halo}]
set stranded 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$x < $east_edge} {
    $inst setLocation $east_edge $y
    incr stranded
  }
}
puts "Moved $stranded cells from over the partitions and channels to the east region"

# Open the plain channels again for the repeaters that the repairs insert
# along the nets that cross them. As fences they kept out the buffers that
# the repairs put over the partitions, and the legalizer moved those too far.
set partition_boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $partition_boxes]
foreach below [lrange $partition_boxes 0 end-1] above [lrange $partition_boxes 1 end] {
  set box [list [$below xMin] [$below yMax] [$below xMax] [$above yMin]]
  set found 0
  foreach blockage [$block getBlockages] {
    set shape [$blockage getBBox]
    if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $box} {
      odb::dbBlockage_destroy $blockage
      set found 1
      break
    }
  }
  if {!$found} {
    error "no blockage over the plain channel at y [expr {double([$below yMax]) / $dbu}]"
  }
}

# Turn the strip blockages into fences for legalization
foreach entry $fences {
  lassign $entry n fence members blockage
  odb::dbBlockage_destroy $blockage
  set region [odb::dbRegion_create $block channel$n]
  odb::dbBox_create $region {*}$fence
  set group [odb::dbGroup_create $region channel$n]
  foreach cell $members {
    $cell setPlacementStatus PLACED
    $group addInst $cell
  }
}

# Repair slew, capacitance and fanout
repair_design
join_fences
report_clock_slack $build/reports/4_place_clocks_design.txt

# Repair setup with a margin for global routing, and legalize
repair_timing -setup -setup_margin $setup_margin
legalize
estimate_parasitics -placement
report_clock_slack $build/reports/4_place_clocks_first.txt

# Repair again what legalization moved
repair_timing -setup -setup_margin $setup_margin
legalize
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

# Report setup, worst at the slow corner, and hold at the fast one
report_clock_slack $build/reports/4_place_clocks.txt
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

write_db $::env(TOP_OUTPUT_DB)

# Hold the placed design to its constraints and macros. The two resets have
# no input delay, being bounded by set_max_delay alone, so that part of
# check_setup is left out.
if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found constraint gaps"
}

# Find the unconstrained endpoints. The top's scan chains are stitched by a
# later stage, so until then the scan registers' open SCD and SCE pins are
# the only ones allowed.
set open_pins {}
foreach inst [$block getInsts] {
  foreach pin_name {SCD SCE} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      dict set open_pins [string map {\\ {}} [$inst getName]]/$pin_name 1
    }
  }
}
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set open_scan 0
set unconstrained {}
foreach {-> name} [regexp -all -inline -line {^  (\S+)$} $setup_log] {
  if {[dict exists $open_pins $name]} {
    incr open_scan
  } else {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints, as at [lindex $unconstrained 0]"
}
puts "Check: no unconstrained endpoint besides $open_scan open scan pins of unstitched chains"
check_crossings {ch0_clk ch1_clk ch2_clk ch3_clk core_clk pclk}
check_macros [concat $macros $partition]
check_supplies {VDD VSS}

