# Channel partition clock tree

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/chan/settings.tcl
set_thread_count $::env(NUM_CORES)
set build $::env(BUILD_DIR)
load_stage $build/3_place.odb $macros $::env(SDC_FILE)
source $::env(PROJECT_ROOT)/flow/common/routing.tcl
file mkdir $build/reports

# Give each falling-edge register its own clock inverter, so that the tree
# builder sees them as sinks and not as a second root
repair_clock_inverters

# Take the banks' clock pins away from the tree builder. As macro sinks they
# were balanced by chains of delay buffers, shared one driver across three
# lanes and were clocked up to 0.3 ns after the registers, where the banks'
# large hold times then failed.
set block [ord::get_db_block]
set bank_pins {}
foreach bank [find_macros $macros] {
  foreach pin $bank_clock_pins {
    set iterm [$bank findITerm $pin]
    lappend bank_pins [list $bank $iterm]
    $iterm disconnect
  }
}

# Build both trees. The kit's fanout limit of 8 binds clock nets too, so no
# leaf buffer drives more than 8 sinks. The tree's nets keep the default
# rule: with double spacing the global router did not converge in the strip.
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_macro_cluster_size \
  -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -apply_ndr none \
  -repair_clock_nets
estimate_parasitics -placement

# Give each bank a buffer of its own on the nearest ungated tree net, or on
# one above it that passes nearby, whichever clocks the bank nearest the
# registers' mean
set latencies [lmap pin [all_registers -clock $bank_clock -rise_clock $bank_clock -edge_triggered -clock_pins] {
  get_property $pin arrival_max_rise
}]
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $bank_clock_buffer]
set reach [expr {round($bank_clock_reach * $dbu)}]

# Return the net's driving instance, if a buffer drives it
proc driving_buffer {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  return ""
}

# Return the distance from a point to the nearest pin of a net
proc net_distance {net x y} {
  return [tcl::mathfunc::min {*}[lmap term [$net getITerms] {
    lassign [[$term getInst] getLocation] term_x term_y
    expr {abs($term_x - $x) + abs($term_y - $y)}
  }]]
}

# Return whether a net reaches the clock port through buffers alone
proc ungated {net port} {
  while {[set driver [driving_buffer $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port}]
}

set lane 0
foreach bank [find_macros $macros] {
  set pins [lmap entry $bank_pins { if {[lindex $entry 0] ne $bank} continue; lindex $entry 1 }]
  set x 0
  foreach iterm $pins {
    set x [expr {$x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 / [llength $pins]}]
  }
  set y [[$bank getBBox] yMin]

  # Find the nearest ungated tree net with room for one more load
  set nearest ""
  set nearest_distance 1e12
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8 || [driving_buffer $net] eq ""} continue
    set distance [net_distance $net $x $y]
    if {$distance < $nearest_distance && [ungated $net $bank_clock]} {
      set nearest $net
      set nearest_distance $distance
    }
  }

  # Place the buffer below the bank's halo and join the bank's pins to it
  set name clkbuf_bank_$lane
  incr lane
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x [expr {$y - round(($bank_halo + 4.0) * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  set input [$buffer findITerm A]
  $input connect $nearest

  # Try the nets up the tree from there, and keep the one that clocks the
  # bank nearest the target
  set arrival_pin [get_pins [$bank getName]/[lindex $bank_clock_pins 0]]
  set best $nearest
  set best_error 1e9
  set net $nearest
  while {$net ne "NULL" && [driving_buffer $net] ne "" && [llength [$net getITerms]] <= 8 &&
         [net_distance $net $x $y] <= $reach} {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([get_property $arrival_pin arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    set net [[[driving_buffer $net] findITerm A] getNet]
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  set arrival [get_property $arrival_pin arrival_max_rise]
  puts [format "Bank %s: %s on %s, arrival %.3f ns, target %.3f ns" [$bank getName] $name \
    [[$input getNet] getName] $arrival $target]
}
global_connect
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow > $build/reports/4_cts_latency.rpt

# Time the ports from the built tree: the budgets now count from the
# registers' mean arrival, so the constraints are read once more
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
puts "Before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Legalize the tree, then repair setup and hold with both corners loaded
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Report both corners
estimate_parasitics -placement
puts "After repair:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $build/reports/4_cts_hold.rpt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
check_constraints
write_db $build/4_cts.odb
