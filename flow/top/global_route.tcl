# Top global route

source $::env(PROJECT_ROOT)/flow/top/views.tcl
load_top_stage $::env(TOP_INPUT_DB)
source $::env(PROJECT_ROOT)/flow/common/routing.tcl
set_global_routing_layer_adjustment TopMetal1 0.15
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Route globally and keep the congestion map
set congestion $build/reports/5_congestion.rpt
file delete $congestion
tee -variable log "global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose"
estimate_parasitics -global_routing

# Repair setup with the routed parasitics, then legalize the new and resized
# cells and route their nets again
repair_timing -setup -setup_margin $route_setup_margin
global_route -start_incremental
legalize
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
estimate_parasitics -global_routing

# Keep the overflow line of the router's summary. The incremental route
# prints none, and it writes the congestion report only where gcells
# overflow, so that report is checked below.
set totals [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $log]
if {![llength $totals]} {
  error "global_route printed no overflow summary"
}
lassign [lrange $totals end-1 end] overflow_line overflow
set out [open $build/reports/5_overflow.txt w]
puts $out $overflow_line
close $out

# Report setup, worst at the slow corner, with global-route parasitics, and
# hold at the fast one
report_clock_slack $build/reports/5_global_route_clocks.txt
set paths $build/reports/5_global_route_paths.txt
file delete $paths
foreach command {
  "report_worst_slack -max"
  "report_tns -max"
  "report_checks -path_delay max -corner slow -group_path_count 20 -format end"
  "report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew capacitance fanout}"
} {
  tee -file $paths -append $command
}

# Read the congested gcells back as boxes
set hot {}
if {[file exists $congestion]} {
  set in [open $congestion]
  set text [read $in]
  close $in
  foreach {-> x1 y1 x2 y2} [regexp -all -inline {\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)} $text] {
    lappend hot [list $x1 $y1 $x2 $y2]
  }
}

# Show that each memory's signal pins route: every net on them has a route
# guide over the pin, and no congested gcell lies in front of the pin face.
# The router may start a pin's route in the gcell next to the macro, so a
# guide counts within one gcell (7.2 um) of the pin.
set memories $build/reports/5_memories.txt
set out [open $memories w]
set failed 0
foreach sram [find_macros $macros] {
  set box [$sram getBBox]
  set face [expr {round(2 * $sram_halo * $dbu)}]

  # Find the pin face from the pins' mean position
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [dict create \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  switch $side {
    west  { set front [list [expr {[$box xMin] - $face}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $face}] [$box yMax]] }
    south { set front [list [$box xMin] [expr {[$box yMin] - $face}] [$box xMax] [$box yMin]] }
    north { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $face}]] }
  }
  set front [lmap value $front { expr {double($value) / $dbu} }]

  set pins 0
  set routed 0
  set missing {}
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr pins
    lassign [$iterm getAvgXY] found x y
    set reached 0
    set reach [expr {round(7.2 * $dbu)}]
    foreach guide [$net getGuides] {
      set area [$guide getBox]
      if {$x >= [$area xMin] - $reach && $x <= [$area xMax] + $reach &&
          $y >= [$area yMin] - $reach && $y <= [$area yMax] + $reach} {
        set reached 1
        break
      }
    }
    if {$reached} {
      incr routed
    } else {
      lappend missing [[$iterm getMTerm] getName]
    }
  }
  set crowded 0
  foreach cell $hot {
    lassign $cell x1 y1 x2 y2
    lassign $front fx1 fy1 fx2 fy2
    if {$x1 < $fx2 && $fx1 < $x2 && $y1 < $fy2 && $fy1 < $y2} {
      incr crowded
    }
  }
  set line [format "%s %s %s, pins facing %s: %d of %d signal pins reached by a route guide, %d congested gcells within %.0f um of the pin face" \
    [$sram getName] [[$sram getMaster] getName] [$sram getOrient] $side $routed $pins $crowded \
    [expr {2 * $sram_halo}]]
  puts $line
  puts $out $line
  if {[llength $missing]} {
    puts $out "  unrouted: [lrange $missing 0 20]"
  }
  if {$routed != $pins || $crowded} {
    incr failed
  }
}
puts $out [format "Congested gcells in the whole design: %d" [llength $hot]]
close $out
puts "Memory pin check: $memories"

write_db $::env(TOP_OUTPUT_DB)

# Picture the top without its supply grid, with the cell density and then
# with the congestion map. Single cells are too small to be drawn at this
# scale.
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution 4 {*}$hidden -display_option {{Heat Maps/Placement Density} true} \
  $build/reports/mpla_top_global_route.png
save_image -resolution 4 {*}$hidden -display_option {{Heat Maps/Routing Congestion} true} \
  $build/reports/mpla_top_congestion.png

if {$failed} {
  error "$failed memories have pins that do not route"
}
if {$overflow || [llength $hot]} {
  error "global routing left an overflow of $overflow and [llength $hot] congested gcells after repair"
}
