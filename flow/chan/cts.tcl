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
# were balanced by chains of delay buffers and clocked 0.3 ns after the
# registers, where the banks' large hold times then failed.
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

# Give each bank a buffer of its own, hung on the tree net beside its pins
# whose arrival puts the bank a little ahead of the registers' mean. An early
# bank clock also lengthens the read path, which is the longest.
set latencies [lmap pin [all_registers -clock $bank_clock -rise_clock $bank_clock -edge_triggered -clock_pins] {
  get_property $pin arrival_max_rise
}]
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $bank_clock_lead}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($bank_clock_reach * $dbu)}]

# Return whether a net reaches the clock port through buffers alone, so that
# no clock gate stands between them
proc ungated {net port} {
  while {1} {
    if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq $port} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set buffer_master [[ord::get_db] findMaster $bank_clock_buffer]
set lane 0
set bank_sources {}
foreach bank [find_macros $macros] {
  set pins [lmap entry $bank_pins { if {[lindex $entry 0] ne $bank} continue; lindex $entry 1 }]
  set x 0
  foreach iterm $pins {
    set x [expr {$x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 / [llength $pins]}]
  }
  set y [[$bank getBBox] yMin]

  # Pick the tree net with room for one more load and the nearest arrival
  set best ""
  set best_error 1e9
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads >= 8 || ![ungated $net $bank_clock]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set error [expr {abs([get_property $pin arrival_max_rise] + $bank_clock_stage - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no tree net within $bank_clock_reach um of [$bank getName]'s clock pins"
  }

  # Place the buffer below the bank's halo and join the bank's pins to it
  set name clkbuf_bank_$lane
  incr lane
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x [expr {$y - round(($bank_halo + 4.0) * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  puts [format "Bank %s: clocked by %s from %s" [$bank getName] $name [$best getName]]
  lappend bank_sources [get_pins [$buffer getName]/A]
}
global_connect
estimate_parasitics -placement
foreach bank [find_macros $macros] source $bank_sources {
  foreach pin $bank_clock_pins {
    puts [format "Bank %s %s: arrival %.3f ns from %.3f ns at the tree, target %.3f ns" [$bank getName] $pin \
      [get_property [get_pins [$bank getName]/$pin] arrival_max_rise] [get_property $source arrival_max_rise] $target]
  }
}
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
