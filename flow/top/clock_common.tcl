# core_clk latency helpers

# Return the minimum and maximum latency inside the partition behind one of
# its clock pins, at the rising edge, as its timing view gives them
proc internal_latency {lib pin} {
  set in [open $lib]
  set text [read $in]
  close $in
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  set found {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] \
      {positive_unate;\s*timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      error "no $type clock tree path on $pin in $lib"
    }
    lappend found $value
  }
  return $found
}

set plan_clock core_clk
set plan_delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Return the register, memory and partition clock pins below a tree net,
# through buffers, inverters and clock gates, each with the latency inside
# it
proc clock_sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {$name eq $::partition} {
        lappend sinks [list $pin {*}[internal_latency $::env(CHAN_SLOW_LIB) [[$iterm getMTerm] getName]]]
      } elseif {[lsearch -exact $::macros $name] >= 0 && [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        lappend sinks [list $pin 0.0 0.0]
      }
    } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate)} $name]} {
      set output [[$inst findITerm [expr {[string match sg13g2_inv_* $name] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks_below $output]
      }
    } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks_below $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $pin 0.0 0.0]
    }
  }
  return $sinks
}

# Return the earliest and latest slow arrival over sinks, inside latency
# included
proc sink_window {sinks} {
  set early 1e9
  set late -1e9
  foreach sink $sinks {
    lassign $sink pin inside_min inside_max
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
    set early [expr {min($early, $arrival + $inside_min)}]
    set late [expr {max($late, $arrival + $inside_max)}]
  }
  return [list $early $late]
}

# Return the partitions' register window and the top registers' window
proc plan_windows {} {
  set block [ord::get_db_block]
  set port_sinks [clock_sinks_below [[$block findBTerm $::plan_clock] getNet]]
  set chan_sinks [lmap sink $port_sinks { expr {[lindex $sink 1] != 0.0 ? $sink : [continue]} }]
  set top_sinks [lmap sink $port_sinks { expr {[lindex $sink 1] == 0.0 ? $sink : [continue]} }]
  return [concat [sink_window $chan_sinks] [sink_window $top_sinks]]
}

# Return the earliest arrival at a group of clock pins
proc earliest_arrival {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]]
}

