# Flat timing across the top and its partitions

set stage $::env(FLAT_STAGE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set chan_instances {u_chan0 u_chan1 u_chan2 u_chan3}
set top_macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set chan_macros {RM_IHPSG13_2P_1024x32_c2_bm_bist}

# Pick the kit's views for the corner
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $corners $corner] cell_corner sram_corner capacitance_scale
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

if {$stage eq "parasitics"} {
  source $::env(PROJECT_ROOT)/flow/common/kit.tcl
  read_db $::env(FLAT_TOP_DB)
  read_liberty $cell_lib
  foreach macro $top_macros {
    read_liberty $sram_libs/${macro}_$sram_corner.lib
  }
  read_liberty $::env(FLAT_CHAN_LIB)
  set block [ord::get_db_block]

  # Write the netlist without fill
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $out/mpla_top_$corner.v

  # Extract a routed top as the partition's views do, else estimate its
  # wires from the placement
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set spef $out/mpla_top_$corner.spef
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef.raw
    set in [open $spef.raw]
    set text [read $in]
    close $in
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text]} {
      error "no capacitance unit in $spef.raw"
    }
    set output [open $spef w]
    puts -nonewline $output $text
    close $output
    file delete $spef.raw
    puts "flat: top parasitics extracted from the routed wires ($corner)"
  } else {
    set_kit_rc
    estimate_parasitics -placement -spef_file $spef
    puts "flat: top parasitics estimated from the placement ($corner), the top is not routed"
  }
  exit
}

# Count verdicts as they are printed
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
proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Read the cells, both netlists and the wires of every level
read_liberty $cell_lib
foreach macro [concat $chan_macros $top_macros] {
  read_liberty $sram_libs/${macro}_$sram_corner.lib
}
read_verilog $::env(FLAT_CHAN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mpla_top
puts "flat: $corner corner, [llength [get_cells -hierarchical -filter is_hierarchical==0 *]] leaf cells"
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $chan_instances {
  read_spef -path $instance $::env(FLAT_CHAN_SPEF)
}
set top_wires $::env(FLAT_TOP_WIRES)
puts "flat: top wires $top_wires ($::env(FLAT_TOP_SPEF)), partition wires extracted ($::env(FLAT_CHAN_SPEF))"
verdict [expr {$top_wires eq "extracted"}] "parasitics: the top's wires are $top_wires"

# Require wires on every net that has a load, which a stale SPEF would miss
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL" || [sta::object_type $pin] ne "Pin"} {
    lappend bare $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] && [$pin is_top_level_port]} {
    set net [get_nets -quiet [get_full_name $pin]]
  }
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {$loads} {
    lappend bare $name
  } else {
    incr unloaded
  }
}
verdict [expr {![llength $bare]}] "parasitics: every driver with a load is annotated\
  ([llength $bare] are not[expr {[llength $bare] ? ", such as [lindex $bare 0]" : ""}], $unloaded drive nothing)"

# Turn a partition pin in an exception into a point the path runs through,
# since in a flat netlist no path ends on it
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename ::$command ::flat_$command
  proc ::$command {args} [string map [list COMMAND ::flat_$command] {
    set through {}
    set kept {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-from -to} && $index + 1 < [llength $args]} {
        set objects [lindex $args [incr index]]
        set edge_pins {}
        set others {}
        foreach object $objects {
          if {![catch {sta::object_type $object} type] && $type eq "Pin" && [get_property $object is_hierarchical]} {
            lappend edge_pins $object
          } else {
            lappend others $object
          }
        }
        if {[llength $edge_pins]} {
          lappend through -through $edge_pins
        }
        if {[llength $others]} {
          lappend kept $word $others
        }
      } else {
        lappend kept $word
      }
    }
    eval [list COMMAND] $kept $through
  }]
}

# Time with the built trees under the top's constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)
set_propagated_clock [all_clocks]

# Apply the partition's own exceptions to each instance, with its clocks
# renamed to the top's and its names taken inside the instance. Only the
# exceptions inside the partition are kept: the top's constraints give
# clocks, derates and the paths through the partition's ports.
namespace eval promote {
  variable instance ""
  variable clocks {}
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_clock_transition set_propagated_clock set_case_analysis set_driving_cell set_drive
                   set_load set_timing_derate set_input_delay set_output_delay set_input_transition
                   set_max_transition set_max_fanout set_max_capacitance set_clock_groups source} {
    proc $command {args} {}
  }
  variable skipped 0
  variable through 0
  foreach command {set_max_delay set_min_delay set_multicycle_path} {
    proc $command {args} [string map [list COMMAND ::$command] {
      foreach word $args {
        foreach object $word {
          if {![catch {sta::object_type $object} type] && $type eq "Pin" && [get_property $object is_hierarchical]} {
            incr promote::skipped
            return
          }
        }
      }
      eval [list COMMAND] $args
    }]
  }
  # A false path from or to a partition port holds for every path through
  # that pin, as in the partition's timing view, which has no check there:
  # the wrapper above turns the pin into a -through point
  proc set_false_path {args} {
    foreach word $args {
      foreach object $word {
        if {![catch {sta::object_type $object} type] && $type eq "Pin" && [get_property $object is_hierarchical]} {
          incr promote::through
          break
        }
      }
    }
    eval [list ::set_false_path] $args
  }
  proc at_mean_arrival {clock} {
    return [list -clock [dict get $promote::clocks $clock]]
  }
  proc get_clocks {names} {
    return [::get_clocks [lmap name $names { dict get $promote::clocks $name }]]
  }
  proc get_ports {names} {
    return [::get_pins [lmap name $names { string cat $promote::instance / $name }]]
  }
  proc get_pins {names} {
    return [::get_pins [lmap name $names { string cat $promote::instance / $name }]]
  }
  proc get_cells {names} {
    return [::get_cells [lmap name $names { string cat $promote::instance / $name }]]
  }
}
foreach instance $chan_instances {
  regexp {(\d+)$} $instance -> channel
  set promote::instance $instance
  set promote::clocks [list ch_clk ch${channel}_clk core_clk core_clk]
  namespace eval promote [list ::source $::env(FLAT_CHAN_SDC)]
}
puts "flat: the partition's exceptions from $::env(FLAT_CHAN_SDC) applied to $chan_instances,\
  $promote::skipped bounds at its ports left to the top's constraints,\
  $promote::through false paths at its ports applied through the partition's pins"

# Find the worst slack by check and clock, bounded crossings apart
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
set worst [dict create]
foreach clock $clock_names {
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
      set role [$end check_role]
      if {[$end is_path_delay]} {
        set role "$role (bounded)"
      }
      set key [list $role $clock]
      if {![dict exists $worst $key] || [$end slack] < [dict get $worst $key]} {
        dict set worst $key [$end slack]
      }
    }
  }
}

# Sum the slack of the failing endpoints
set total [dict create]
set count [dict create]
foreach end [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0.0] {
  set role [$end check_role]
  if {[$end is_path_delay]} {
    set role "$role (bounded)"
  }
  set clock [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
  set key [list $role $clock]
  dict set total $key [expr {[dict exists $total $key] ? [dict get $total $key] + [$end slack] : [$end slack]}]
  dict incr count $key
  if {![dict exists $worst $key] || [$end slack] < [dict get $worst $key]} {
    dict set worst $key [$end slack]
  }
}

puts [format "%-24s %-9s %9s %10s %8s" check clock "WNS ns" "TNS ns" failing]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $worst]]] {
  lassign $key role clock
  set wns [dict get $worst $key]
  set tns [expr {[dict exists $total $key] ? [dict get $total $key] : 0.0}]
  set failing [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
  puts [format "%-24s %-9s %9s %10s %8d" $role $clock [ns $wns] [ns $tns] $failing]
}
# Write the failing paths in full, their clocks expanded, beside the log
set paths_file $out/failing_paths_$corner.rpt
with_output_to_variable failing_paths {
  report_checks -path_delay min_max -slack_max 0.0 -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}
set paths_channel [open $paths_file w]
puts $paths_channel $failing_paths
close $paths_channel
puts "flat: failing paths at $corner in $paths_file"

foreach role {setup hold recovery removal} {
  set keys [lsearch -all -inline -index 0 [dict keys $worst] "$role*"]
  set keys [concat $keys [lsearch -all -inline -index 0 [dict keys $worst] "output $role*"]]
  set failing [tcl::mathop::+ 0 {*}[lmap key $keys { expr {[dict exists $count $key] ? [dict get $count $key] : 0} }]]
  set tns [tcl::mathop::+ 0.0 {*}[lmap key $keys { expr {[dict exists $total $key] ? [dict get $total $key] : 0.0} }]]
  verdict [expr {[llength $keys] && !$failing}] \
    "$role at $corner: [llength $keys] groups, $failing failing endpoints, TNS [ns $tns] ns"
}

# Check the sample bus into the falling-edge capture registers
foreach instance $chan_instances {
  regexp {(\d+)$} $instance -> channel
  set ports [get_ports [list ch${channel}_data* ch${channel}_mark]]
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -from $ports -group_path_count 1000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    set wrong {}
    set slack 1.0
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      if {![string match $instance/* $pin] || [[$end target_clk_edge] transition] ne "v" ||
          [get_name [$end target_clk]] ne "ch${channel}_clk"} {
        lappend wrong $pin
      }
      set slack [expr {min($slack, [$end slack])}]
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    verdict [expr {[llength $ends] == [llength $ports] && ![llength $wrong] && $slack >= 0}] \
      "sample bus ch$channel: [llength $ports] ports reach [llength $ends] registers,\
      [expr {[llength $ends] - [llength $wrong]}] on the falling edge of ch${channel}_clk in $instance,\
      $check slack [ns $slack] ns[expr {[llength $wrong] ? ", such as [lindex $wrong 0] otherwise" : ""}]"
  }
}

# Check the channel reset from the controller into the partition's registers
foreach instance $chan_instances {
  regexp {(\d+)$} $instance -> channel
  foreach {delay role} {max recovery min removal} {
    set ends [find_timing_paths -path_delay $delay -through [get_pins $instance/ch_rst_n] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set registers 0
    set others 0
    set slack 1.0
    set worst_pin ""
    foreach end $ends {
      if {[$end check_role] ne $role} continue
      set pin [get_full_name [$end pin]]
      if {![string match $instance/* $pin] || [get_name [$end target_clk]] ne "ch${channel}_clk"} {
        incr others
        continue
      }
      incr registers
      if {[$end slack] < $slack} {
        set slack [$end slack]
        set worst_pin $pin
      }
    }
    verdict [expr {$registers && $slack >= 0}] \
      "channel reset ch$channel: $role at $registers ch${channel}_clk registers through $instance/ch_rst_n,\
      worst [ns $slack] ns at $worst_pin ($others on other clocks, judged above)"
  }
}

# Find register and memory clock pins that no clock reaches, since the
# skew below counts only the pins that a clock reaches. In r15 the scratch
# memory's clock buffer had lost its input, and the skew read one memory.
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
verdict [expr {![llength $unclocked]}] \
  "clock pins: [llength $unclocked] register and memory clock pins reached by no clock[expr {[llength $unclocked] ? ": [join [lrange $unclocked 0 4] {, }]" : ""}]"

# Measure the clock's arrival at every register and memory clock pin. A
# falling-edge register counts from its own edge, half a period later.
set target_insertion_top 2.7
set target_insertion_chan 4.6
set target_skew 0.5
foreach clock $clock_names {
  set period [get_property [get_clocks $clock] period]
  set arrivals {}
  foreach {edge offset} [list rise_clock 0.0 fall_clock [expr {$period / 2.0}]] {
    foreach pin [all_registers -$edge $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      set memory [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]
      lappend arrivals [list [expr {$arrival - $offset}] [get_full_name $pin] $memory]
    }
  }
  if {![llength $arrivals]} {
    verdict 0 "clock $clock reaches no register"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set top_early 1e9
  set top_late 0.0
  set chan_early 1e9
  set chan_late 0.0
  set chan_count 0
  set memory_early 1e9
  set memory_late 0.0
  foreach arrival $arrivals {
    lassign $arrival time pin memory
    if {$memory} {
      set memory_early [expr {min($memory_early, $time)}]
      set memory_late [expr {max($memory_late, $time)}]
    }
    if {[lsearch -exact $chan_instances [lindex [split $pin /] 0]] >= 0} {
      incr chan_count
      set chan_early [expr {min($chan_early, $time)}]
      set chan_late [expr {max($chan_late, $time)}]
    } else {
      set top_early [expr {min($top_early, $time)}]
      set top_late [expr {max($top_late, $time)}]
    }
  }
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  puts [format "%s: %d register and memory clock pins (%d in partitions), arrival %.3f to %.3f ns" $clock [llength $arrivals] \
    $chan_count $early $late]
  puts "  earliest $early_pin"
  puts "  latest   $late_pin"
  if {$chan_count} {
    puts [format "  partitions %.3f to %.3f ns, top %.3f to %.3f ns" $chan_early $chan_late $top_early $top_late]
  }
  if {$memory_late > 0.0} {
    puts [format "  memories %.3f to %.3f ns" $memory_early $memory_late]
  }
  verdict [expr {$late - $early <= $target_skew}] \
    [format "%s skew %.3f ns at %s across both levels is within %.1f ns" $clock [expr {$late - $early}] $corner $target_skew]
  verdict [expr {$top_late <= $target_insertion_top}] \
    [format "%s insertion %.3f ns to the top's registers at %s is within %.1f ns" $clock $top_late $corner $target_insertion_top]
  if {$chan_count} {
    verdict [expr {$chan_late <= $target_insertion_chan}] \
      [format "%s insertion %.3f ns from the pin to the partitions' registers at %s is within %.1f ns" \
        $clock $chan_late $corner $target_insertion_chan]
  }
}

puts "flat $corner: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
