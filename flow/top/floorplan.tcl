# Top floorplan

source $::env(PROJECT_ROOT)/flow/top/views.tcl

# Read the synthesized netlist with the partition's views
read_kit_lefs $macros
read_lef $::env(CHAN_LEF)
read_top_libs
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(TOP_SDC)
set_kit_rc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Drop the buffers that logic mapping left behind
set synth_cells [llength [$block getInsts]]
set synth_area [std_cell_area]
remove_buffers
puts [format "Netlist: %d cells and %.0f um2 as synthesized, %d cells and %.0f um2 without mapping buffers" \
  $synth_cells $synth_area [llength [$block getInsts]] [std_cell_area]]

# Swap registers for scan registers ahead of the power grid
if {[info exists ::env(SCAN)] && $::env(SCAN)} {
  scan_replace
}

# Buffer the ports, so that the strip and the east edge get their buffers
# before the core is sized
buffer_ports -inputs -outputs
set cell_area [std_cell_area]
puts [format "Cells with port buffers: %d, %.0f um2" [llength [$block getInsts]] $cell_area]

# Number the partitions from the south
set partitions {}
foreach inst [find_macros $partition] {
  if {![regexp $partition_pattern [$inst getName] -> index]} {
    error "partition [$inst getName] has no channel number"
  }
  lappend partitions [list $index $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

# Measure each channel's controller and port buffers
set control_area {}
foreach inst $partitions n {0 1 2 3} {
  lassign [channel_cells $inst $n] prefix members
  set area 0.0
  foreach cell $members {
    set master [$cell getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend control_area $area
  puts [format "Channel %d: controller %s, %d cells with port buffers, %.0f um2" $n $prefix \
    [llength $members] $area]
}

# Memories
set srams [find_macros $macros]
set sram_area 0.0
foreach sram $srams {
  set master [$sram getMaster]
  set sram_area [expr {$sram_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Clock tree plan. The channel's domain spans both levels, and its skew of
# 0.5 ns counts across them. The partition's flops sit L (at most 2.7 ns)
# behind its ch_clk pin, as its timing view gives. From chN_clk the top
# builds two branches in the west strip: one to the clock gate, whose output
# drives ch_clk with the delay T - L, and one to the controller's flops with
# the delay T itself, T being 4.35 ns, so that both levels' flops meet at
# T within 0.25 ns and stay under the 4.6 ns from the pin. run, clear and
# ch_rst_n, idle and busy are then plain paths of one domain, and removal at
# the partition's flops is met by that balance. core_clk follows the port
# budgets of the partition: the top's core registers at about 2.45 ns, inside
# its own 2.7 ns, and the partitions' core flops at about 4.35 ns, so the
# partitions' core_clk pins are fed first. pclk has only top registers,
# within 2.7 ns. The memories' clock pins are taken off the net for the tree
# builder and joined to the register tree afterwards, so that the macro
# tree does not clock them early.

# Stack the partitions along the west edge with plain channels between
# them. A partition stands at a multiple of the strap pitch from the die
# origin, so that its TopMetal1 straps continue the top's. The channel is
# the widest one under the limit that keeps each partition on whole rows.
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set strip_needed [expr {max($strip_min, [tcl::mathop::+ {*}$control_area] / $utilization / (4 * $partition_height))}]
set partition_x [expr {ceil(($core_margin_x + $strip_needed) / $strap_pitch) * $strap_pitch}]
set partition_pitch [expr {floor(($partition_height + $channel_max) / $row_height) * $row_height}]
set channel [expr {$partition_pitch - $partition_height}]
set core_height [expr {ceil((3 * $partition_pitch + $partition_height) / $row_height) * $row_height}]
set strip_width [expr {$partition_x - $core_margin_x}]

# Count the tie cells still to come: every register without a reset has
# its reset pin tied high, and each such pin gets a tie cell of its own
set tie_loads 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    incr tie_loads [expr {[llength [$net getITerms]] - 1}]
  }
}
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_area [expr {$tie_loads * double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
set cell_area [expr {$cell_area + $tie_area}]

# Size the east region for the utilization over its own free area. The
# strip only ever holds the controllers and port buffers, so the east logic
# meets the target where it stands, and the strip's spare area lowers the
# figure over the whole free area (the core less the partitions, the
# memories and the plain channels).
set channel_area [expr {3 * $channel * $partition_width}]
set east_area [expr {$cell_area - [tcl::mathop::+ {*}$control_area]}]
set east_width [expr {($east_area / $utilization + $sram_area) / $core_height}]
set east_width [expr {ceil($east_width / $site_width) * $site_width}]

# Turn the memories so that their long side runs north to south with the
# pins facing west. Upright, the southern one faces its pins south and the
# northern one north, away from each other onto the logic.
set sram_long 0.0
set sram_short 0.0
foreach sram $srams {
  set sram_long [expr {max($sram_long, double([[$sram getMaster] getWidth]) / $dbu)}]
  set sram_short [expr {max($sram_short, double([[$sram getMaster] getHeight]) / $dbu)}]
}
if {$sram_orientation eq "turned" || ($sram_orientation eq "auto" && $east_width < $sram_long)} {
  set sram_orients [lrepeat [llength $srams] $sram_turned]
  set sram_across $sram_short
} else {
  set sram_orients $sram_upright
  set sram_across $sram_long
}
# Widen a region too narrow for the memories, at the cost of utilization
if {$east_width < $sram_across + $sram_halo} {
  puts [format "East region widened from %.2f um to take memories of %.2f um" $east_width $sram_across]
  set east_width [expr {ceil(($sram_across + $sram_halo) / $site_width) * $site_width}]
}

set core_width [expr {$strip_width + $partition_width + $east_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] \
    [expr {$core_margin_y + $core_height}]]
source $::env(PROJECT_ROOT)/flow/common/tracks.tcl
set free_area [expr {$core_width * $core_height - 4 * $partition_width * $partition_height - $sram_area - $channel_area}]
puts [format "Die: %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "Strip %.2f um, partitions at x %.2f, channels %.2f um, east region %.2f um" \
  $strip_width $partition_x $channel $east_width]
puts [format "Utilization %.2f%% of %.0f um2 free area, with %.0f um2 of %d tie cells to come" \
  [expr {100.0 * $cell_area / $free_area}] $free_area $tie_area $tie_loads]

# Place the partitions, u_chan0 at the south
set core [$block getCoreArea]
foreach inst $partitions n {0 1 2 3} {
  set x [expr {round($partition_x * $dbu)}]
  set y [expr {[$core yMin] + round($n * $partition_pitch * $dbu)}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Partition %s at %.2f %.2f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Keep logic out of the plain channels. The global placer does not honour
# soft blockages, and with soft ones it left register-block logic in the
# channels, millimetres from its loads, so these are hard. Placement turns
# them into fences that take only the repeaters that later repairs put
# there.
for {set n 0} {$n < 3} {incr n} {
  set below [[lindex $partitions $n] getBBox]
  set above [[lindex $partitions [expr {$n + 1}]] getBBox]
  odb::dbBlockage_create $block [$below xMin] [$below yMax] [$below xMax] [$above yMin]
}

# Stand the memories against the east edge, the coefficient table to the
# north, centred on the core's height
set sram_order [lsort -command {apply {{a b} {
  expr {([[$a getMaster] getName] eq $::coefficient_memory) - ([[$b getMaster] getName] eq $::coefficient_memory)}
}}} $srams]
set stack 0
foreach sram $sram_order orient $sram_orients {
  $sram setOrient $orient
  set stack [expr {$stack + [[$sram getBBox] getDY]}]
}
set gap [expr {round($sram_gap * $dbu)}]
set stack [expr {$stack + ([llength $srams] - 1) * $gap}]
set y [expr {([$core dy] - $stack) / 2}]
set y [expr {[$core yMin] + round(round(double($y) / $dbu / $row_height) * $row_height * $dbu)}]
foreach sram $sram_order orient $sram_orients {
  set box [$sram getBBox]
  set x [expr {[$core xMax] - [$box getDX]}]
  $sram setLocation $x $y
  $sram setPlacementStatus FIRM
  puts [format "Memory %s at %.2f %.2f %s" [$sram getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $orient]
  set y [expr {$y + [$box getDY] + $gap}]
}

# Keep cells clear of the memories' pin face and of the partition edges
set halo [expr {round($sram_halo * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [$core xMax] [expr {[$box yMax] + $halo}]
}
set halo [expr {round($partition_halo * $dbu)}]
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]
}
cut_rows

# Split the tie cells so that each load has its own beside it
foreach cell {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set lib [get_name [get_property [lindex [get_lib_cell [lindex [split $cell /] 0]] 0] library]]
  repair_tie_fanout -separation 2 -max_fanout 8 $lib/$cell
}

write_db $::env(TOP_OUTPUT_DB)
