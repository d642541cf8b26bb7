# Top clock tree

source $::env(PROJECT_ROOT)/flow/top/views.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
load_top_stage $::env(TOP_INPUT_DB)
source $::env(PROJECT_ROOT)/flow/common/routing.tcl
source $::env(PROJECT_ROOT)/flow/top/clock_common.tcl
set_global_routing_layer_adjustment TopMetal1 0.15
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build/reports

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

# Stitch the scan chains by the placement
if {[info exists ::env(SCAN)] && $::env(SCAN)} {
  source $::env(PROJECT_ROOT)/flow/top/scan.tcl
}

# Drive each partition's ch_clk pin from a large buffer beside it. The pin
# loads the clock gate with 0.3 pF, which alone gave it a slew of 2 ns.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach chan_inst [find_macros $partition] {
  set pin [$chan_inst findITerm ch_clk]
  set gated [$pin getNet]
  set buffer [odb::dbInst_create $block $clock_buffer [$chan_inst getName]_clock_buffer]
  set net [odb::dbNet_create $block [$chan_inst getName]_ch_clk]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation [expr {$x - [$clock_buffer getWidth] - round(6.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
}
legalize

# Take the memories' clock pins away from the tree builder, which would
# balance them as macro sinks by chains of delay buffers
set memory_pins {}
foreach memory [find_macros $macros] {
  set iterm [$memory findITerm A_CLK]
  lappend memory_pins $iterm
  $iterm disconnect
}

# Build the trees. The kit's fanout limit of 8 binds clock nets too, so no
# leaf buffer drives more than 8 sinks. The partitions' clock pins are macro
# sinks, and the builder balances them by the latency inside them that
# their timing views give.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size 8 \
  -macro_clustering_size 8 \
  -distance_between_buffers 200 \
  -buf_list $cts_buffers \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
estimate_parasitics -placement

# Return the mean late arrival at the top's registers of a clock
proc register_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Return the mean latency of the partitions' registers on a clock pin
proc partition_arrival {pins lib pin} {
  lassign [internal_latency $lib $pin] inside_min inside_max
  set arrivals [lmap name $pins { get_property [get_pins $name] arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + ($inside_min + $inside_max) / 2}]
}

# Return the chain of delay buffers that the builder put in front of the
# top's register tree of a clock, nearest the register tree last
proc register_delay_chain {clock} {
  set block [ord::get_db_block]
  set tree [$block findNet ${clock}_regs]
  if {$tree eq "NULL"} {
    return {}
  }
  set root [[$tree getFirstOutput] getInst]
  set chain {}
  set inst $root
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
  }
  return $chain
}

# Take one buffer of a chain out, joining its loads to its input
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set pin [$iterm getMTerm]
    set load [$iterm getInst]
    $iterm disconnect
    [$load findITerm [$pin getName]] connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Balance the top's registers of each clock against the partitions' own, as
# the domain spans both levels. The builder overshoots, since it balances
# against the longest path inside the partition, so the top's registers
# lose delay buffers until their mean lies nearest the partitions' mean.
set balanced {
  ch0_clk {{u_chan0/ch_clk} ch_clk}
  ch1_clk {{u_chan1/ch_clk} ch_clk}
  ch2_clk {{u_chan2/ch_clk} ch_clk}
  ch3_clk {{u_chan3/ch_clk} ch_clk}
  core_clk {{u_chan0/core_clk u_chan1/core_clk u_chan2/core_clk u_chan3/core_clk} core_clk}
}
set balance_report [open $build/reports/4_cts_balance.txt w]
dict for {clock entry} $balanced {
  lassign $entry pins pin
  set chain [register_delay_chain $clock]
  set removed 0
  while {[llength $chain]} {
    set error [expr {[register_arrival $clock] - [partition_arrival $pins $::env(CHAN_SLOW_LIB) $pin]}]
    set last [lindex $chain end]
    set step [expr {[get_property [get_pins [$last getName]/X] arrival_max_rise] - \
      [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
    if {$error < $step / 2} break
    bypass_buffer $last
    set chain [lrange $chain 0 end-1]
    incr removed
    estimate_parasitics -placement
  }
  set line [format "%-9s top registers %.3f ns, partition registers %.3f ns (slow), %d delay buffers removed" \
    $clock [register_arrival $clock] \
    [partition_arrival $pins $::env(CHAN_SLOW_LIB) $pin] $removed]
  puts $line
  puts $balance_report $line
}
close $balance_report
source $::env(PROJECT_ROOT)/flow/top/clock_plan.tcl

# Give each memory a buffer of its own beside its pins, hung on the ungated
# core_clk tree net nearby whose loads are clocked nearest the registers'
# mean, so that the memory is clocked with the registers around it
set target [register_arrival core_clk]
set memory_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set reach [expr {round(250.0 * $dbu)}]

# Return the net's driving instance, if a buffer drives it
proc driving_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return ""
}

# Return whether a net reaches the clock port through buffers alone
proc ungated {net port} {
  while {[set driver [driving_buffer $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port}]
}

foreach iterm $memory_pins {
  set memory [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [string map {/ _} [$memory getName]]_clock_buffer
  set buffer [odb::dbInst_create $block $memory_buffer $name]
  $buffer setLocation [expr {[[$memory getBBox] xMin] - round(($sram_halo + 6.0) * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $iterm connect $output

  # Take the tree net nearby with room for one more load whose loads are
  # clocked nearest the target, less the buffer's own delay
  set best ""
  set best_error 1e9
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8 || [driving_buffer $net] eq ""} continue
    set near 0
    foreach term [$net getITerms] {
      lassign [[$term getInst] getLocation] term_x term_y
      if {abs($term_x - $x) + abs($term_y - $y) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near || ![ungated $net core_clk]} continue
    set load [lindex [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    set arrival [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
    set error [expr {abs($arrival + 0.15 - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no ungated core_clk tree net with room passes within 250 um of [$memory getName]'s clock pin"
  }
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  puts [format "Memory %s: %s on %s, clock at %.3f ns against the registers' mean of %.3f ns" [$memory getName] \
    $name [$best getName] [get_property [get_pins [$memory getName]/A_CLK] arrival_max_rise] $target]
}

# Split any tree net that the builder left over the fanout limit, by its
# loads' order along the die, behind buffers like its driver
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [list [lindex [[$term getInst] getLocation] 1] $term]
    }
  }
  if {[llength $loads] <= 8 || $driver eq "NULL"} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lmap entry [lsort -integer -index 0 $loads] { lindex $entry 1 }]
  set master [[$driver getInst] getMaster]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[string map {/ _ \\ {} [ _ ] _} [$net getName]]_split_$group"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach term $members {
      lassign [[$term getInst] getLocation] term_x term_y
      incr x [expr {$term_x / [llength $members]}]
      incr y [expr {$term_y / [llength $members]}]
      set pin [$term getMTerm]
      set load [$term getInst]
      $term disconnect
      [$load findITerm [$pin getName]] connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "Tree net [$net getName]: [llength $loads] loads split into $groups groups"
}
estimate_parasitics -placement
report_clock_latency -include_internal_latency -scenes slow > $build/reports/4_cts_latency.rpt
report_clock_latency -include_internal_latency -scenes fast >> $build/reports/4_cts_latency.rpt

# Legalize the tree
legalize

# Time the ports from the built tree: the budgets now count from the
# registers' mean arrival, so the constraints are read once more. Read them
# only this once, since the port delays then hold reference pins.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_slack $build/reports/4_cts_clocks_tree.txt

# Buffer the scan nets, the scan enable and the test mode. The constraints
# hold the last two constant, which hides them from the repair, so their
# case analysis is lifted for it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports test_mode]
legalize
estimate_parasitics -placement

# Repair setup, then hold at the fast corner. The scan enable stays free,
# so that the shift paths from each register to the next get their hold
# repair with the functional clocks, and is held low again after.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
join_fences
repair_timing -hold -hold_margin 0.10
legalize
set_case_analysis 0 [get_ports scan_en]
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Report setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_clock_slack $build/reports/4_cts_clocks.txt
set paths $build/reports/4_cts_paths.txt
file delete $paths
foreach command {
  "report_worst_slack -max"
  "report_tns -max"
  "report_worst_slack -min"
  "report_tns -min"
  "report_checks -path_delay max -group_path_count 20 -format end"
  "report_checks -path_delay min -group_path_count 20 -format end"
  "report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout}"
  "report_clock_skew -setup -scenes slow"
  "report_clock_skew -hold -scenes fast"
} {
  tee -file $paths -append $command
}
write_db $::env(TOP_OUTPUT_DB)
