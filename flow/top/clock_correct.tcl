# core_clk correction on the routed database

source $::env(PROJECT_ROOT)/flow/top/clock_common.tcl

# Return how far a group's sinks lie outside the window, a late excess
# counting twice since it costs both targets, plus a hundredth of the
# earliest sink's distance from the early bound. Of the levels inside the
# window the least delay wins, since every added delay costs the paths that
# the group launches (the coefficient memory's read paths missed by 4 ps
# with the group set mid-window).
proc correct_error {early late high} {
  return [expr {2.0 * max(0.0, $late - $high) + max(0.0, $::correct_low - $early) \
    + 0.01 * abs($early - $::correct_low)}]
}

# Timing drops the extracted parasitics of every net whose pins an edit
# moves, and such a net then times as if it had no wire: in r17 a partition
# pin's buffer came 0.20 ns earlier on its own net once a trial delay had
# been put ahead of it and taken out again, so the stage took the delay
# cells to add 0.12 ns where they added 0.39 ns. Each sink therefore keeps
# the shift between its arrival before the edits and the arrival that
# timing gives it after them.
set correct_shift [dict create]

# Return a group's window with the shift of each sink
proc shifted_window {sinks} {
  set early 1e9
  set late -1e9
  foreach sink $sinks {
    lassign $sink pin inside_min inside_max
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
    if {[dict exists $::correct_shift $pin]} {
      set arrival [expr {$arrival + [dict get $::correct_shift $pin]}]
    }
    set early [expr {min($early, $arrival + $inside_min)}]
    set late [expr {max($late, $arrival + $inside_max)}]
  }
  return [list $early $late]
}

# The correction's delay levels, lightest first. Those of the plan are
# interleaved with plain buffers, whose steps are finer: measured at the
# partition pins on r17b's routed top, with the edited nets unextracted,
# sg13g2_buf_8 ahead of the pin's buffer added 0.110 ns, sg13g2_buf_2
# 0.159 ns, sg13g2_buf_1 0.198 ns and sg13g2_dlygate4sd1_1 0.312 ns. With
# the plan's levels alone the lightest step at a partition pin was 0.25 ns
# once routed, which left r17b's earliest partition 7 ps outside the skew
# limit: delayed by that step it would have become the domain's latest sink.
# (sg13g2_buf_4, 0.167 ns, is left out: it is no finer than sg13g2_buf_2.)
set correct_delay_cells [list sg13g2_buf_8 sg13g2_buf_2 {*}$plan_delay_cells]

# Return the delay cell ahead of a buffer that this stage or the plan put
# there, or ""
proc buffer_delay {buffer} {
  set feed [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$feed ne "NULL" && [[$feed getInst] getName] eq "[$buffer getName]_delay"} {
    return [$feed getInst]
  }
  return ""
}

# Return a buffer's level: 0 for the buffer alone, and n for the n-th delay
# cell of the plan ahead of it
proc buffer_level {buffer} {
  set delay [buffer_delay $buffer]
  if {$delay eq ""} {
    return 0
  }
  set level [lsearch -exact $::correct_delay_cells [[$delay getMaster] getName]]
  if {$level < 0} {
    error "[$delay getName] is [[$delay getMaster] getName], which is no delay level"
  }
  return [expr {$level + 1}]
}

# Hang a group that sits on a tree net of the builder's on a buffer of its
# own, beside its registers, as the plan does
proc own_buffer {net_name pins} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set stem "[string map {/ _ \\ {} [ _ ] _ . _} $net_name]_fix"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${stem}_plan_buffer]
  set output [odb::dbNet_create $block ${stem}_net]
  $output setSigType CLOCK
  set x 0
  set y 0
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    lassign [$iterm getAvgXY] - pin_x pin_y
    incr x [expr {$pin_x / [llength $pins]}]
    incr y [expr {$pin_y / [llength $pins]}]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Put a group that this stage hung on a buffer of its own back on the
# builder's net
proc drop_buffer {buffer pins} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Set the delay level of a buffer
proc set_correct_level {buffer level} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set delay [buffer_delay $buffer]
  # Take a delay cell that drives other loads too out for all of them, and
  # correct the buffer from the delay's input. The tree stage can hang a
  # memory's clock buffer on a plan buffer's delay net, and r15 left the
  # scratch memory's clock unconnected when only the buffer was moved off.
  # The other loads then come earlier by the delay, and the next round or
  # flat timing judges them.
  if {$delay ne "" && [llength [[$input getNet] getITerms]] > 2} {
    set middle [$input getNet]
    set feed [[$delay findITerm A] getNet]
    set others {}
    foreach iterm [$middle getITerms] {
      if {[$iterm getInst] eq $delay} continue
      if {[$iterm getInst] ne $buffer} {
        lappend others [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      $iterm disconnect
      $iterm connect $feed
    }
    puts "$::plan_clock correct: [$delay getName] removed ahead of [$buffer getName] and of [join $others {, }]"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $middle
    set delay ""
  }
  if {$level == 0} {
    if {$delay ne ""} {
      set middle [$input getNet]
      $input disconnect
      $input connect [[$delay findITerm A] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $middle
    }
    return
  }
  set master [[ord::get_db] findMaster [lindex $::correct_delay_cells [expr {$level - 1}]]]
  if {$delay ne ""} {
    $delay swapMaster $master
    return
  }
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
}

# Describe a level
proc level_name {level} {
  if {$level < 0} {
    return "the builder's tree"
  } elseif {$level == 0} {
    return "its buffer alone"
  }
  return "[lindex $::correct_delay_cells [expr {$level - 1}]] ahead of its buffer"
}

# Try every level of a group that lies outside the window and keep the
# nearest, the present one on a tie. A group is a top register group (its
# clock net's name, with its buffer if the plan or this stage gave it one)
# or a partition (with the buffer that feeds its pin). Returns a line for
# the report, or "".
proc correct_group {name sinks buffer high} {
  lassign [shifted_window $sinks] early late
  if {$early >= $::correct_low - 1e-4 && $late <= $high + 1e-4} {
    return ""
  }
  set pins [lmap sink $sinks { lindex $sink 0 }]
  set first [expr {$buffer eq "" ? -1 : [buffer_level $buffer]}]
  if {$buffer eq ""} {
    # A group on the builder's tree can only be made later
    if {$early >= $::correct_low} {
      return [format "%s correct: %d sinks on %s at %.3f to %.3f ns, late, left on %s" \
        $::plan_clock [llength $sinks] $name $early $late [level_name -1]]
    }
    set buffer [own_buffer $name $pins]
  }

  # Time every level, then the present one again with the same nets
  # edited, which gives the shift
  set windows {}
  for {set try 0} {$try <= [llength $::correct_delay_cells]} {incr try} {
    set_correct_level $buffer $try
    lappend windows [sink_window $sinks]
  }
  if {$first < 0} {
    set_correct_level $buffer 0
    drop_buffer $buffer $pins
  } else {
    set_correct_level $buffer $first
  }
  foreach sink $sinks {
    dict unset ::correct_shift [lindex $sink 0]
  }
  lassign [sink_window $sinks] edited_early edited_late
  set shift [expr {(($early - $edited_early) + ($late - $edited_late)) / 2.0}]
  foreach sink $sinks {
    dict set ::correct_shift [lindex $sink 0] $shift
  }

  # Keep the nearest level, the present one on a tie
  set best_level $first
  set ::correct_trials {}
  set best_error [expr {$first < 0 ? [correct_error $early $late $high] : 1e9}]
  for {set try 0} {$try < [llength $windows]} {incr try} {
    lassign [lindex $windows $try] try_early try_late
    set try_early [expr {$try_early + $shift}]
    set try_late [expr {$try_late + $shift}]

    # Judge the present level by the arrivals before the edits. Timed
    # first, with nothing edited yet, it needs no shift, and r17's database
    # showed u_chan2 0.094 ns inside the window that it missed.
    if {$try == $first} {
      set try_early $early
      set try_late $late
    }
    set error [correct_error $try_early $try_late $high]
    lappend ::correct_trials [format "%s correct:   %s on %s: %.3f to %.3f ns, error %.4f" \
      $::plan_clock $name [level_name $try] $try_early $try_late $error]
    if {$error < $best_error - 1e-4 || ($try == $first && $error <= $best_error + 1e-4)} {
      set best_level $try
      set best_error $error
    }
  }
  if {$best_level >= 0} {
    if {$first < 0} {
      set buffer [own_buffer $name $pins]
    }
    set_correct_level $buffer $best_level
  }
  lassign [shifted_window $sinks] new_early new_late
  incr ::correct_changed [expr {$best_level != $first}]
  return [join [concat $::correct_trials [list [format "%s correct: %d sinks on %s from %.3f to %.3f ns on %s, now %.3f to %.3f ns on %s (edits shift %.3f ns)" \
    $::plan_clock [llength $sinks] $name $early $late [level_name $first] \
    $new_early $new_late [level_name $best_level] $shift]]] "\n"]
}

# Return the domain's groups: each partition's clock pin, with the latency
# inside it, and the top's registers by the net at their clock pins, with
# the buffer that feeds a group of its own
proc correct_groups {} {
  set block [ord::get_db_block]
  set groups {}
  set nets [dict create]
  foreach sink [clock_sinks_below [[$block findBTerm $::plan_clock] getNet]] {
    lassign $sink pin inside_min
    if {$inside_min != 0.0} {
      set inst [lindex [split $pin /] 0]
      set buffer [$block findInst ${inst}_${::plan_clock}_buffer]
      lassign $sink pin inside_min inside_max
      set sink [list $pin [expr {$inside_min + $::clock_correct_partition_offset}] \
        [expr {$inside_max + $::clock_correct_partition_offset}]]
      lappend groups [list partition $inst [list $sink] [expr {$buffer eq "NULL" ? "" : $buffer}]]
    } else {
      dict lappend nets [[[$block findITerm $pin] getNet] getName] $sink
    }
  }
  dict for {net_name sinks} $nets {
    set driver [[$block findNet $net_name] getFirstOutput]
    set buffer ""
    if {$driver ne "NULL" && [string match *_plan_buffer [[$driver getInst] getName]]} {
      set buffer [$driver getInst]
    }
    lappend groups [list top $net_name $sinks $buffer]
  }
  return $groups
}

# Return the partitions' and the top's windows, the partitions' offset by
# the difference that flat timing found against their views
proc correct_windows {} {
  set windows [dict create partition {1e9 -1e9} top {1e9 -1e9}]
  foreach group [correct_groups] {
    lassign $group kind name sinks
    lassign [shifted_window $sinks] early late
    lassign [dict get $windows $kind] kind_early kind_late
    dict set windows $kind [list [expr {min($kind_early, $early)}] [expr {max($kind_late, $late)}]]
  }
  return [concat [dict get $windows partition] [dict get $windows top]]
}

# Draw the window from the extracted arrivals: its late bound is the
# domain's latest register, and the top's registers also stay within the
# insertion limit; its early bound lies the skew limit below the late one.
# Each bound keeps the margin for the routing of the edits.
proc correct_window {} {
  lassign [correct_windows] chan_early chan_late top_early top_late
  set ::correct_top_high [expr {$::clock_insertion_limit - $::clock_correct_margin}]
  set ::correct_high [expr {max($chan_late, min($top_late, $::correct_top_high))}]
  set ::correct_low [expr {$::correct_high - $::clock_skew_limit + $::clock_correct_margin}]
  return [format "%s correct: partition registers %.3f to %.3f ns, top registers %.3f to %.3f ns, window %.3f to %.3f ns" \
    $::plan_clock $chan_early $chan_late $top_early $top_late $::correct_low $::correct_high]
}

# Return a line with the domain's arrivals, after a label
proc correct_summary {label} {
  lassign [correct_windows] chan_early chan_late top_early top_late
  set domain_early [expr {min($chan_early, $top_early)}]
  set domain_late [expr {max($chan_late, $top_late)}]
  set spread [expr {$domain_late - $domain_early}]
  set line [format "%s correct: %s, top registers %.3f to %.3f ns, partitions %.3f to %.3f ns, domain spread %.3f ns (%s)" \
    $::plan_clock $label $top_early $top_late $chan_early $chan_late $spread \
    [expr {$top_late <= $::clock_insertion_limit && $spread <= $::clock_skew_limit ? "met" : "MISS"}]]
  puts $line
  return $line
}

# Draw the plan's window again from the extracted wires, since routing
# moved groups of the top's registers by up to 0.2 ns against the
# placement estimate. Each group outside it takes the delay level that
# brings it nearest, each level timed in place. A partition is delayed as
# a whole by a delay cell ahead of its pin's buffer.
set correct_report [open $build/reports/${::stem}_clock_correct.txt w]
set correct_changed 0

# The top's groups later than the insertion limit first, since they set
# the window, then every group that starts before the window: partitions
# are delayed as a whole at their pin's buffer
foreach pass {late early} {
  set line [correct_window]
  puts $line
  puts $correct_report $line
  foreach group [correct_groups] {
    lassign $group kind name sinks buffer
    lassign [shifted_window $sinks] early late
    set high [expr {$kind eq "top" ? min($correct_high, $correct_top_high) : $correct_high}]
    if {$pass eq "late" && ($kind ne "top" || $late <= $correct_top_high + 1e-4)} continue
    if {$pass eq "late"} {
      set high $correct_top_high
    }
    if {$kind eq "partition" && $buffer eq ""} {
      set line "$plan_clock correct: $name has no pin buffer of its own and stays as it is"
      puts $line
      puts $correct_report $line
      continue
    }
    set line [correct_group $name $sinks $buffer $high]
    if {$line ne ""} {
      puts $line
      puts $correct_report $line
    }
  }
}
puts $correct_report [correct_summary "$correct_changed groups changed"]
close $correct_report
