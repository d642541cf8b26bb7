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
  -dont_use_dummy_load \
  -repair_clock_nets

# Size the leaf buffers down. The builder puts its largest buffer at every
# level, but a leaf drives at most eight registers of its own cluster.
set leaf_master [[ord::get_db] findMaster $cts_leaf_buffer]
set leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $cts_buffers end]} continue
  set output [$inst findITerm X]
  set leaf 1
  foreach term [[$output getNet] getITerms] {
    if {$term ne $output && ![string match sg13g2_sdf* [[[$term getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    $inst swapMaster $leaf_master
    incr leaves
  }
}
puts "Clock tree: $leaves leaf buffers sized to $cts_leaf_buffer"
estimate_parasitics -placement

# Give each bank a buffer of its own on the ungated tree net nearby that
# clocks it nearest the registers' mean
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
    if {$net eq "NULL"} {
      return 0
    }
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

  # Try every ungated tree net that passes nearby with room for one more
  # load, and keep the one that clocks the bank nearest the target
  set arrival_pin [get_pins [$bank getName]/[lindex $bank_clock_pins 0]]
  set best ""
  set best_error 1e9
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8 || [driving_buffer $net] eq "" ||
        [net_distance $net $x $y] > $reach || ![ungated $net $bank_clock]} continue
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([get_property $arrival_pin arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    $input disconnect
  }
  if {$best eq ""} {
    error "no ungated tree net with room passes within $bank_clock_reach um of [$bank getName]'s clock pins"
  }
  $input connect $best
  estimate_parasitics -placement
  set arrival [get_property $arrival_pin arrival_max_rise]
  puts [format "Bank %s: %s on %s, arrival %.3f ns, target %.3f ns" [$bank getName] $name \
    [[$input getNet] getName] $arrival $target]
}

# Split any tree net that the builder left over the fanout limit, by its
# loads' order along the strip, behind buffers like its driver
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      lappend loads [list [lindex [[$term getInst] getLocation] 0] $term]
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lmap entry [lsort -integer -index 0 $loads] { lindex $entry 1 }]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins [lmap term [lrange $loads $first [expr {$first + $size - 1}]] {
      get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins
  }
  puts "Tree net [$net getName]: [llength $loads] loads split into $groups groups"
}

# Split each leaf net whose farthest register lies beyond the limit into
# groups along the strip, each behind a buffer like its driver at the
# group's centre. Under some clock gates the builder left leaf nets up to
# 880 um long, whose extracted edges took 0.18 ns at the typical corner.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [sta::sta_to_db_pin $pin] $pin
}
set leaf_reach [expr {round($leaf_limit * $dbu)}]
set group_span [expr {round($leaf_span * $dbu)}]
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  set leaf 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[dict exists $sinks $term]} {
      lassign [[$term getInst] getLocation] x y
      lappend loads [list $x $y $term]
    } else {
      set leaf 0
    }
  }
  if {$driver eq "" || !$leaf || ![llength $loads]} continue
  lassign [$driver getLocation] driver_x driver_y
  set farthest [tcl::mathfunc::max {*}[lmap load $loads {
    expr {abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y)}
  }]]
  if {$farthest <= $leaf_reach} continue

  # Group the registers by position along the strip
  set groups {}
  set group {}
  foreach load [lsort -integer -index 0 $loads] {
    if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > $group_span} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group

  # Drive each group from its own buffer at the group's centre. The buffer
  # joins both nets before the loads move: in the other order the timer saw
  # no delay through it until the database was read again.
  foreach group $groups {
    set center_x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
    set center_y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$splits]
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_split_$splits]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach load $group {
      set term [lindex $load 2]
      $term disconnect
      $term connect $output
    }
    incr splits
  }
  puts [format "Leaf net %s: farthest register %.0f um away, split into %d groups" [$net getName] \
    [expr {double($farthest) / $dbu}] [llength $groups]]
}
global_connect
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow > $build/reports/4_cts_latency.rpt

# Drive each clock gate's enable from a buffer beside its logic. The tree
# builder moves the gates toward their registers, up to 650 um from that
# logic, and the extracted slew on those nets then broke the kit's limit,
# which no margin of the repair caught from its estimate.
set enable_master [[ord::get_db] findMaster $enable_buffer]
set enables 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_lgcp_* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm GATE]
  set driver ""
  foreach term [[$enable getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [$inst getLocation] gate_x gate_y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) <= round($enable_reach * $dbu)} continue
  set buffer [odb::dbInst_create $block $enable_master enable_buffer_$enables]
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block enable_buffer_${enables}_net]
  [$buffer findITerm A] connect [$enable getNet]
  $enable disconnect
  $enable connect $net
  [$buffer findITerm X] connect $net
  incr enables
  puts "Clock gate [$inst getName]: enable buffered beside [$driver getName]"
}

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
set bank_clock_terms {}
foreach bank [find_macros $macros] {
  foreach pin $bank_clock_pins {
    lappend bank_clock_terms [get_pins [$bank getName]/$pin]
  }
}
set_clock_uncertainty -hold $bank_hold_uncertainty $bank_clock_terms
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $bank_clock_terms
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
