# Top timing repair on the routed database

source $::env(PROJECT_ROOT)/flow/top/views.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
set ::clock_tree_built 1
load_top_stage $::env(TOP_INPUT_DB)
source $::env(PROJECT_ROOT)/flow/common/routing.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# The stage's name, 5_eco or 5_eco2, heads its reports: the second round
# runs this script again on the first round's database
set ::stem [lindex [split [file tail $::env(TOP_OUTPUT_DB)] .] 0]
file mkdir $build/reports
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Print how long the step just ended took
set step_start [clock seconds]
proc end_step {name} {
  set now [clock seconds]
  puts [format "ECO step %-22s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Extract the routed wires with the kit's nominal rules, and annotate the
# slow corner with 12% more wire capacitance and the fast one with 12% less,
# as the partition's views do. The extractor rewrites every wire in its own
# order and joins off-grid pins by skew segments, which the detailed router
# then stops on (DRT-1010), so each wire is kept aside and put back after.
proc annotate_parasitics {stem} {
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend saved $net $copy
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $stem.spef
  foreach {net copy} $saved {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  set in [open $stem.spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit in $stem.spef"
    }
    set out [open ${stem}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner ${stem}_$corner.spef
    file delete ${stem}_$corner.spef
  }
  file delete $stem.spef
}

# Write slack per clock, the worst paths and the electrical misses
proc report_eco {stage} {
  set reports $::build/reports/$::stem
  report_clock_slack ${reports}_clocks_$stage.txt
  set paths ${reports}_paths_$stage.txt
  file delete $paths
  foreach command {
    "report_worst_slack -max"
    "report_tns -max"
    "report_worst_slack -min"
    "report_tns -min"
    "report_checks -path_delay max -group_path_count 20 -format end"
    "report_checks -path_delay min -group_path_count 20 -format end"
    "report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout}"
  } {
    tee -file $paths -append $command
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_electrical_$stage.txt
  puts "Reports: ${reports}_*_$stage.txt"
}

# Count the logic cells, fill and diodes apart
proc count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || [$master getName] eq $::antenna_cell} continue
    incr count
  }
  return $count
}

# Return each signal net's pins, with the master, place and orientation of
# their cells
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Time the routed database as sign-off does
puts "ECO: extracting [$block getName] before repair"
annotate_parasitics $build/$::stem
end_step extraction
report_eco before
end_step "report before"
set cells_before [count_cells]

# Take the fill out and note what stands, so that only the repair's own
# cells move and only their nets are rerouted
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [net_pins]
end_step "fill removed"

# Keep the routing stage's capacities for the nets that are routed again
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.05
global_route -start_incremental
end_step "incremental start"

# Bring the top's core_clk register groups into the window that the
# extracted wires give
source $::env(PROJECT_ROOT)/flow/top/clock_correct.tcl
end_step "clock correction"

# The repair's margins: setup is judged at 0.05 ns and a delay cell must
# leave 0.10 ns of hold
set setup_margin 0.05
set hold_margin 0.10

# Take a buffer or delay cell out, its loads joining its input's net
proc bypass_cell {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$load findITerm $pin] connect $input_net
  }
  foreach bterm [$output_net getBTerms] {
    $bterm disconnect
    $bterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Take out the strings of single-load buffers that the timing repair of
# the earlier stages left on paths that now fail setup. One run had 49
# buffers (rebuffer*, 5 ns) on a divider net, u_divider/_1678_ into
# remainder[7], which then missed by 0.33 ns. Only a string of at least
# four on one failing path goes; hold repair below mends what hold needs.
set chain_length 4
tee -quiet -variable failing "report_checks -path_delay max -corner slow -slack_max $setup_margin\
  -group_path_count 100 -endpoint_path_count 1 -fields {fanout} -format full"
set chains {}
foreach path [lrange [split [string map [list "Startpoint:" "\x01"] $failing] "\x01"] 1 end] {
  set string {}
  foreach {- fanout name} [regexp -all -inline -line {^\s+(\d+)\s+.*\s(\S*rebuffer\d+)/X \(sg13g2_buf_\d+\)$} $path] {
    if {$fanout == 1} {
      lappend string $name
    }
  }
  if {[llength $string] >= $chain_length} {
    lappend chains {*}$string
  }
}
set chains [lsort -unique $chains]
foreach name $chains {
  bypass_cell [$block findInst $name]
}
puts "ECO: [llength $chains] buffers of strings on failing setup paths removed"
end_step "buffer strings"

# Take out the hold delay cells on failing setup paths that hold does not
# need. The hold repairs of the tree and routing stages strung delay cells
# along solver paths with 0.3 to 1.1 ns of hold slack through each, and at
# the slow corner each costs 0.6 to 0.9 ns of setup. One cell goes at a time,
# the one with the most hold slack left over its own delay, until none keeps
# the hold margin at both corners. The latest arrivals give the slow
# corner's delay and the earliest the fast one's.
set removed {}
while {1} {
  tee -quiet -variable failing "report_checks -path_delay max -corner slow -slack_max $setup_margin\
    -group_path_count 100 -endpoint_path_count 1 -format full"
  set best ""
  set best_room $hold_margin
  foreach name [lsort -unique [regexp -all -inline -line {\S+(?=/X \(sg13g2_dlygate)} $failing]] {
    set output [get_pins $name/X]
    set input [get_pins $name/A]
    set room 1e9
    foreach corner {slow fast} range {max min} {
      set hold [expr {1e9 * [[lindex [find_timing_paths -path_delay min -corner $corner -through $output] 0] slack]}]
      set delay [expr {[get_property $output arrival_${range}_rise] - [get_property $input arrival_${range}_rise]}]
      set room [expr {min($room, $hold - $delay)}]
    }
    if {$room > $best_room} {
      set best $name
      set best_room $room
    }
  }
  if {$best eq ""} break
  bypass_cell [$block findInst $best]
  lappend removed $best
  puts [format "ECO: removed delay cell %s, %.3f ns of hold slack left over its delay" $best $best_room]
}
puts "ECO: [llength $removed] delay cells removed"
end_step "delay cells"

# Hang each register clock pin that an upper level of the tree drives over a
# wire longer than 300 um on the nearest leaf buffer below the same driver,
# if that lies within half the distance. Such a pin
# (u_solver/u_engine/px_sum[8][14] after the second pass) sat 975 um from
# its driver with a slew of 225 ps at the typical corner, over the clock pin
# limit of 150 ps. The leaf adds one buffer's delay and takes the long wire's
# off, so the pin's arrival stays within a few picoseconds.
set clock_wire_limit 300
set moved_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkbuf_leaf_* [$load getName]]} {
      lappend leaves $load
    } elseif {[string match sg13g2_*df* [[$load getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $leaves] || ![llength $sinks]} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set length [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    if {$length <= $clock_wire_limit} continue
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm X] getNet]
      if {[llength [$leaf_net getITerms]] > 8} continue
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $length * $dbu / 2} {
      puts [format "ECO: clock pin %s/%s left on %s (%.0f um away): no leaf buffer below with room within half that" \
        [[$sink getInst] getName] [[$sink getMTerm] getName] [$net getName] $length]
      continue
    }
    $sink disconnect
    $sink connect $best
    incr moved_sinks
    puts [format "ECO: clock pin %s/%s moved from %s (%.0f um away) to %s (%.0f um away)" \
      [[$sink getInst] getName] [[$sink getMTerm] getName] [$net getName] $length \
      [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}
puts "ECO: $moved_sinks clock pins moved to leaf buffers"
end_step "clock pins"

# Size up the top's buffers that drive a partition input with a slow edge
# on a path whose setup slack by the views is less than that edge's slew.
# The partition's timing view reads a setup time at the pin that holds for
# a sharp edge, and the error grows with the slew. Flat timing found
# u_chan0's rd_rec_ready 0.38 ns short behind a 0.67 ns slew where the views
# gave +0.02 ns, and 0.019 ns short behind a 1.06 ns slew where they gave
# +0.464 ns, since the partition's hold delay cell and input buffer at the
# pin then drive their long enable net slowly.
set slow_edge 0.4
set sized_inputs 0
foreach inst [find_macros $partition] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![regexp {^sg13g2_buf_(1|2|4)$} [[$driver_inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slew] || $slew <= $slow_edge} continue
    if {![string is double -strict $slack] || $slack >= $slew} continue
    set old [[$driver_inst getMaster] getName]
    $driver_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr sized_inputs
    puts [format "ECO: %s (%s to sg13g2_buf_8) drives %s/%s, slew %.3f ns and slack %.3f ns at slow" \
      [$driver_inst getName] $old [$inst getName] [[$iterm getMTerm] getName] $slew $slack]
  }
}
puts "ECO: $sized_inputs drivers of partition inputs sized up"
end_step "partition inputs"

# Give each memory output whose extracted load comes within the guard of
# its limit a buffer beside the pin. The partitions' outputs are left out:
# their views set no limit, and their own output buffers drive the top's
# long nets. The routing stage repairs capacitance on the global router's
# estimate, and long nets from a memory's pin face read far below the
# extraction there: r14's top ended
# with the coefficient memory's A_DOUT[22] at 71.3 fF against its 64 fF
# limit at the slow corner (0.05 pF estimated at placement), its single
# repeater 267 um away by the north edge of the memory, where its loads
# lie. A repeater that is the pin's only load moves beside the pin and
# takes the long wire on its output; otherwise a new buffer there drives
# every load. The guard leaves an eighth of the memories' limit for the
# change of the wires that are routed again.
set output_cap_guard 0.056
set_max_capacitance $output_cap_guard [current_design]
tee -quiet -variable near "report_check_types -max_capacitance -violators -digits 5"
set_max_capacitance 10 [current_design]
set guarded {}
set added 0
foreach {- pin_name cap} [regexp -all -inline -line {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)$} $near] {
  set cut [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ni $macros} continue
  set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
  set net [$iterm getNet]
  # Step out of the macro's halo from the edge that the pin lies on
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [expr {round(($sram_halo + 2.0) * $dbu)}]
  set edges [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
  set nearest 1e12
  foreach {distance place} $edges {
    if {$distance < $nearest} {
      set nearest $distance
      lassign $place new_x new_y
    }
  }
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      lappend loads $load
    }
  }
  set only [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$only ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[$only getMaster] getName]] && ![$only isFixed]} {
    lassign [$only getLocation] old_x old_y
    $only setLocation $new_x $new_y
    $only setPlacementStatus PLACED
    puts [format "ECO: %s drives %.4f pF: its repeater %s (%s) moved from (%.1f, %.1f) to (%.1f, %.1f)" \
      $pin_name $cap [$only getName] [[$only getMaster] getName] [expr {double($old_x) / $dbu}] \
      [expr {double($old_y) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
  } else {
    set load_pins [lmap load $loads { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
    set buffer_name "${::stem}_memory_out[incr added]"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
      -location [list [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "ECO: %s drives %.4f pF over %d loads: buffer %s added at (%.1f, %.1f)" \
      $pin_name $cap [llength $loads] $buffer_name [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
  }
  lappend guarded $pin_name
}
puts "ECO: [llength $guarded] memory outputs within the capacitance guard given a buffer beside the pin"
end_step "memory outputs"

# Size and swap on the paths that still miss setup, then mend the hold
# that this costs, keeping setup. Gate cloning is left out, since a clone's
# inputs would load nets that are routed already, and so are buffer removal,
# which crashed here (Resizer::stitchTrees) after the edits above, and
# buffering, which stopped on nets whose routes the edits changed (RSZ-0074).
# Hold takes 0.05 ns: the first run of this stage read hold 0.036 ns worse
# once its new cells were routed (+0.020 ns before, -0.016 ns after).
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose
end_step "setup repair"
repair_timing -hold -hold_margin 0.05 -verbose
end_step "hold repair"
report_eco repaired
end_step "report repaired"

# Stop on any pin that the edits above left without a net
set connected_before [dict create]
dict for {name terms} $pins_before {
  foreach term $terms {
    dict set connected_before [lindex $term 0]/[lindex $term 1] 1
  }
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $connected_before $pin]} {
      lappend floating $pin
    }
  }
}
if {[llength $floating]} {
  error "the edits left [llength $floating] pins without a net: [join [lrange $floating 0 9] {, }]"
}

# Lock every cell that the repair left as it was, in master and place, so
# that the legalizer moves only new, resized and re-created cells. A delay
# cell that the clock correction re-creates under its old name sits on its
# buffer until it is legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
end_step "detailed placement"

# Take the wires off every net whose pins changed or moved
set rerouted 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set cells_after [count_cells]
puts "ECO: [expr {$cells_after - $cells_before}] cells added ($cells_before to $cells_after),\
  [llength $locked] left in place, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/${::stem}_congestion.rpt
end_step "global route"

# Fill the rows before detailed routing, so that the router sees the fill
filler_placement $fill_cells
global_connect
end_step fill

# Route in detail, then repair what antennas are left and route again
set drc_report $build/reports/${::stem}_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
end_step "detailed route"
unset_dont_use $antenna_cell
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "ECO: antenna repair, round $round after detailed route"
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  legalize
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  end_step "antenna round $round"
}
check_antennas -report_file $build/reports/${::stem}_antennas.rpt
if {![design_is_routed]} {
  error "the top has unrouted nets after the repair"
}

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^violation type} [exec cat $drc_report]]
}
puts "ECO: detailed route left $markers markers in $drc_report"

# Time the repaired database as before
puts "ECO: extracting [$block getName] after repair"
annotate_parasitics $build/$::stem
end_step "extraction after"
set ::correct_shift [dict create]
report_eco after
set correct_report [open $build/reports/${::stem}_clock_correct.txt a]
puts $correct_report [correct_summary "routed and extracted"]
close $correct_report
end_step "report after"
if {$markers} {
  error "detailed route left $markers markers"
}
report_design_area
write_db $::env(TOP_OUTPUT_DB)
