# Channel partition clock tree check

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl
source $::env(PROJECT_ROOT)/flow/chan/settings.tcl

# Targets of the specification, within this partition
set target_skew 0.5
set target_insertion 2.7
set clocks {ch_clk core_clk}

set passed 0
set failed 0
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

# Read one corner alone, so that every figure is that corner's own
set corner $::env(CLOCK_CORNER)
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
lassign [dict get $corners $corner] cell_corner sram_corner
puts "Checking the clock trees of $::env(CHECK_DB) at the $corner corner"
read_db $::env(CHECK_DB)
read_liberty $platform_dir/lib/$cell_corner.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Take parasitics from a SPEF where there is one, else from the placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  tee -variable spef_log "read_spef $::env(CHECK_SPEF)"
  set mismatches [regexp -all -line {^\[WARNING STA-\d+\]} $spef_log]
  if {$mismatches} {
    error "$mismatches warnings while reading $::env(CHECK_SPEF), which belongs to another database"
  }
  puts "Parasitics from $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from the placement"
}
set_propagated_clock [all_clocks]

# Require a built tree
set block [ord::get_db_block]
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_buffers
  }
}
verdict [expr {$tree_buffers > 0}] "tree: $tree_buffers clock buffers in the database"

# Collect each sink's late arrival at its active edge. A register clocked on
# the falling edge sees a rising edge at its pin half a period later.
proc sink_latencies {clock} {
  set period [get_property [get_clocks $clock] period]
  set found {}
  foreach {edge offset} [list rise_clock 0.0 fall_clock [expr {$period / 2.0}]] {
    foreach pin [all_registers -$edge $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      lappend found [list [expr {$arrival - $offset}] [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $found]
}

foreach clock $clocks {
  set sinks [sink_latencies $clock]
  if {![llength $sinks]} {
    verdict 0 "$clock: no register is clocked"
    continue
  }
  lassign [lindex $sinks 0] early early_pin
  lassign [lindex $sinks end] late late_pin
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex $sink 0]}]
  }
  set mean [expr {$total / [llength $sinks]}]
  set skew [expr {$late - $early}]
  puts [format "%s: %d sinks, late arrival %.3f to %.3f ns, mean %.3f ns" $clock [llength $sinks] $early $late $mean]
  puts "  earliest $early_pin"
  puts "  latest   $late_pin"

  # Report the slowest clock edge at a sink
  set slew 0.0
  set slew_pin ""
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set value [get_property $pin slew_max_rise]
    if {$value > $slew} {
      set slew $value
      set slew_pin [get_full_name $pin]
    }
  }
  puts [format "  slowest edge %.3f ns at %s" $slew $slew_pin]

  # Show the spread by whole tenths, so that a stray branch stands out
  set bins [dict create]
  foreach sink $sinks {
    dict incr bins [format %.1f [expr {floor([lindex $sink 0] * 10.0) / 10.0}]]
  }
  foreach bin [lsort -real [dict keys $bins]] {
    puts [format "  %5s ns  %5d" $bin [dict get $bins $bin]]
  }

  verdict [expr {$skew <= $target_skew}] [format "%s skew %.3f ns at %s is within %.1f ns" $clock $skew $corner $target_skew]
  verdict [expr {$late <= $target_insertion}] \
    [format "%s insertion %.3f ns at %s is within %.1f ns" $clock $late $corner $target_insertion]
}

# Show the timer's own skew for comparison. It counts the clock gates'
# clock pins as sinks, which sit up to 1 ns ahead of their registers.
report_clock_skew -setup
report_clock_skew -hold

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
