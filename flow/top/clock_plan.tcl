# core_clk latency plan

# The core_clk domain spans both levels. Its registers in the partitions are
# clocked at the pin's arrival plus the partition's own insertion, which the
# slow timing view gives, so the partitions' pins are fed first and the
# top's registers are then brought into the window that both targets leave:
# within the insertion limit, and within the skew limit of every partition
# register. Sinks that the builder's latency balancer clocked too late lose
# its delay buffers above them, and groups of registers clocked too early
# are hung on a buffer of their own, with a delay cell ahead of it where
# they need more. The window allows for the growth of both levels' arrivals
# from the placement estimate to the routed tree.
source $::env(PROJECT_ROOT)/flow/top/clock_common.tcl

# Feed the partitions' pins first, each from a large buffer of its own
# beside the pin, hung on the net of the tree's root buffer. The builder
# hung them on its leaves and delay buffers, shared with the top's registers,
# so they came 0.4 ns later than a direct feed, and their timing views'
# lumped pin capacitance (0.28 pF) slowed the shared nets: the top's
# sign-off, which reads the views, clocked a solver register 0.074 ns
# later than flat timing did.
set root ""
foreach iterm [[[$block findBTerm $plan_clock] getNet] getITerms] {
  if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq ""} {
  error "$plan_clock plan: no buffer on the clock port's net"
}
set root_net [[$root findITerm X] getNet]
if {[llength [$root_net getITerms]] + [llength [find_macros $partition]] - 1 > 8} {
  error "$plan_clock plan: the root buffer's net would drive more than 8 loads"
}
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach chan_inst [find_macros $partition] {
  set pin [$chan_inst findITerm $plan_clock]
  set old_net [$pin getNet]
  set name [$chan_inst getName]_${plan_clock}_buffer
  set buffer [odb::dbInst_create $block $pin_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation [expr {$x + round(6.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED

  # Take out the tree buffers that drove only this pin
  while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $upper
  }
}

estimate_parasitics -placement
lassign [plan_windows] chan_early chan_late top_early top_late

# Plan for the latest partition alone when the partitions spread wider than
# the window allows. The ECO stage delays the earlier ones at their pins.
set plan_note ""
if {$chan_late - $chan_early > $clock_skew_limit - $clock_plan_margin} {
  set latest_start $chan_early
  foreach sink [clock_sinks_below [[$block findBTerm $plan_clock] getNet]] {
    lassign $sink pin inside_min
    if {$inside_min == 0.0} continue
    set latest_start [expr {max($latest_start, [get_property [get_pins $pin] arrival_max_rise] + $inside_min)}]
  }
  set plan_note [format " (partitions spread %.3f ns, planned from %.3f ns)" [expr {$chan_late - $chan_early}] $latest_start]
  set chan_early $latest_start
}
set routed_early [expr {$chan_early + $clock_route_growth_partition}]
set routed_late [expr {$chan_late + $clock_route_growth_partition}]
set plan_high [expr {min($clock_insertion_limit, $routed_early + $clock_skew_limit) - $clock_plan_margin - $clock_route_growth_late}]
set plan_low [expr {max($plan_high + $clock_route_growth_late, $routed_late) - $clock_skew_limit + $clock_plan_margin + $clock_route_growth_early}]
set plan_report [open $build/reports/4_cts_clock_plan.txt w]
set line [format "%s plan: partition registers %.3f to %.3f ns, top registers %.3f to %.3f ns, window %.3f to %.3f ns%s" \
  $plan_clock $chan_early $chan_late $top_early $top_late $plan_low $plan_high $plan_note]
puts $line
puts $plan_report $line
if {$plan_low > $plan_high || $chan_late - $chan_early > $clock_skew_limit - $clock_plan_margin || $chan_early > $chan_late} {
  error "$plan_clock plan: no window, the partitions' registers spread from $chan_early to $chan_late ns"
}

# Take out the latency balancer's delay buffers above the top's registers
# that are clocked later than the window, the latest first, while the latest
# below stays in the window's upper half. Registers that this leaves early
# are delayed below.
set plan_middle [expr {($plan_low + $plan_high) / 2.0}]
set candidates [dict create]
foreach inst [$block getInsts] {
  if {![string match *delaybuf_*_$plan_clock [$inst getName]]} continue
  set sinks [clock_sinks_below [[$inst findITerm X] getNet]]
  if {![llength $sinks] || [lsearch -index 1 -not -exact -real $sinks 0.0] >= 0} continue
  dict set candidates [$inst getName] $sinks
}
set trimmed 0
while {1} {
  set best ""
  set best_late $plan_high
  dict for {name sinks} $candidates {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {[llength [$input_net getITerms]] + [llength [$output_net getITerms]] - 3 > 8} continue
    lassign [sink_window $sinks] below_early below_late
    if {$below_late <= $best_late} continue
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$below_late - $delay < $plan_middle} continue
    set best $name
    set best_late $below_late
  }
  if {$best eq ""} break
  set inst [$block findInst $best]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$load findITerm $pin] connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  dict unset candidates $best
  estimate_parasitics -placement
  incr trimmed
  puts [format "%s plan: took out %s, its sinks clocked until %.3f ns" $plan_clock $best $best_late]
}
lassign [plan_windows] chan_early chan_late top_early top_late
set line [format "%s plan: %d delay buffers taken out, top registers %.3f to %.3f ns" \
  $plan_clock $trimmed $top_early $top_late]
puts $line
puts $plan_report $line

# Group the top's registers by the net that clocks them
set leaves [dict create]
foreach sink [clock_sinks_below [[$block findBTerm $plan_clock] getNet]] {
  lassign $sink pin inside_min
  if {$inside_min != 0.0} continue
  dict lappend leaves [[[$block findITerm $pin] getNet] getName] $pin
}

# Return how far a group of clock pins lies outside the window, a late
# excess counting twice since it costs both targets, plus a hundredth of
# its mean's distance from the middle
proc plan_error {pins} {
  set early 1e9
  set late -1e9
  set total 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $pins]}]
  return [expr {2.0 * max(0.0, $late - $::plan_high) + max(0.0, $::plan_low - $early) + 0.01 * abs($mean - $::plan_middle)}]
}

# Give a delayed group the delay of a level: a buffer alone at level 0, or
# a delay cell of the list ahead of it
proc set_plan_level {net_name level} {
  set block [ord::get_db_block]
  set entry [dict get $::padded $net_name]
  lassign $entry buffer delay
  set input [$buffer findITerm A]
  if {$level == 0} {
    if {$delay ne ""} {
      set middle [$input getNet]
      $input disconnect
      $input connect [[$delay findITerm A] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $middle
      set delay ""
    }
  } else {
    set master [[ord::get_db] findMaster [lindex $::plan_delay_cells [expr {$level - 1}]]]
    if {$delay eq ""} {
      set net [$input getNet]
      set delay [odb::dbInst_create $block $master "[$buffer getName]_delay"]
      set middle [odb::dbNet_create $block "[$buffer getName]_delay_net"]
      $middle setSigType CLOCK
      $input disconnect
      [$delay findITerm A] connect $net
      [$delay findITerm X] connect $middle
      $input connect $middle
      $delay setLocation {*}[$buffer getLocation]
      $delay setPlacementStatus PLACED
    } else {
      $delay swapMaster $master
    }
  }
  dict set ::padded $net_name [list $buffer $delay $level [lindex $entry 3]]
}

# Hang each group of registers clocked earlier than the window on a buffer
# of its own, and then, in rounds over all groups at once, put the next
# larger delay cell ahead of that buffer while the group's error falls. The
# buffer keeps the registers' clock slew that of the tree.
set plan_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set padded [dict create]
dict for {net_name pins} $leaves {
  set early [earliest_arrival $pins]
  if {$early >= $plan_low} continue
  set net [$block findNet $net_name]
  set stem "[string map {/ _ \\ {} [ _ ] _ . _} $net_name]_plan"
  set buffer [odb::dbInst_create $block $plan_buffer ${stem}_buffer]
  set output [odb::dbNet_create $block ${stem}_net]
  $output setSigType CLOCK
  set x 0
  set y 0
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    incr x [expr {$pin_x / [llength $pins]}]
    incr y [expr {$pin_y / [llength $pins]}]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set padded $net_name [list $buffer "" 0 $early]
}
estimate_parasitics -placement
set errors [dict create]
dict for {net_name entry} $padded {
  dict set errors $net_name [plan_error [dict get $leaves $net_name]]
}
for {set round 1} {$round <= [llength $plan_delay_cells]} {incr round} {
  set stepped {}
  dict for {net_name entry} $padded {
    lassign $entry buffer delay level
    if {$level >= [llength $plan_delay_cells] || [earliest_arrival [dict get $leaves $net_name]] >= $plan_low} continue
    lappend stepped $net_name
    set_plan_level $net_name [expr {$level + 1}]
  }
  if {![llength $stepped]} break
  estimate_parasitics -placement

  # Step back the groups that the larger delay took further off
  set back 0
  foreach net_name $stepped {
    set error [plan_error [dict get $leaves $net_name]]
    if {$error > [dict get $errors $net_name]} {
      set_plan_level $net_name [expr {[lindex [dict get $padded $net_name] 2] - 1}]
      incr back
    } else {
      dict set errors $net_name $error
    }
  }
  if {$back} {
    estimate_parasitics -placement
  }
  puts "$plan_clock plan: round $round, [llength $stepped] groups on a larger delay, $back of them back"
}
dict for {net_name entry} $padded {
  lassign $entry buffer delay level early
  set pins [dict get $leaves $net_name]
  puts $plan_report [format "%s plan: %s ahead of %d registers on %s, earliest from %.3f to %.3f ns" \
    $plan_clock [expr {$level ? "[lindex $plan_delay_cells [expr {$level - 1}]] and a buffer" : "a buffer"}] \
    [llength $pins] $net_name $early [earliest_arrival $pins]]
}
lassign [plan_windows] chan_early chan_late top_early top_late
set line [format "%s plan: %d register groups delayed, top registers %.3f to %.3f ns, partitions %.3f to %.3f ns" \
  $plan_clock [dict size $padded] $top_early $top_late $chan_early $chan_late]
puts $line
puts $plan_report $line

# Say where the plan misses its window. Flat timing of the routed design
# judges the targets, so the stage goes on.
set domain_early [expr {min($top_early, $chan_early)}]
set domain_late [expr {max($top_late, $chan_late)}]
if {$top_early < $plan_low - 1e-3 || $top_late > $plan_high + 1e-3} {
  set line [format "%s plan: MISS, top registers %.3f to %.3f ns outside the window %.3f to %.3f ns, domain spread %.3f ns" \
    $plan_clock $top_early $top_late $plan_low $plan_high [expr {$domain_late - $domain_early}]]
} else {
  set line [format "%s plan: met, domain %.3f to %.3f ns, spread %.3f ns, before the allowance for routing" \
    $plan_clock $domain_early $domain_late [expr {$domain_late - $domain_early}]]
}
puts $line
puts $plan_report $line
close $plan_report
