# Utilization and channel check

if {![info exists ::env(PROJECT_ROOT)]} {
  set ::env(PROJECT_ROOT) [file dirname [file dirname [file normalize [info script]]]]
}
source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl

# Targets of the specification. Utilization is a die cost target, so a
# layout may stand above it but not below.
set target_utilization 56.0
set target_channel 25.0
if {[info exists ::env(LAYOUT_UTILIZATION)]} {
  set target_utilization $::env(LAYOUT_UTILIZATION)
}
if {[info exists ::env(LAYOUT_CHANNEL)]} {
  set target_channel $::env(LAYOUT_CHANNEL)
}
set srams {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set partition mpla_chan
set partition_count 4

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

# Take the final layout of the partition or the top
set level [expr {[info exists ::env(LAYOUT_LEVEL)] ? $::env(LAYOUT_LEVEL) : "chan"}]
set db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$::env(PROJECT_ROOT)/build/mpla_$level/6_final.odb"}]
if {![file exists $db]} {
  puts "FAIL layout: $db is missing"
  exit 1
}
puts "Checking the layout of $db"
read_db $db
set block [ord::get_db_block]
set design [$block getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc area {box} { return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}] }

# Subtract the memories and, at the top, the partitions
set core_area [area $core]
set sram_area 0.0
set sram_insts [find_macros $srams]
foreach inst $sram_insts {
  set sram_area [expr {$sram_area + [area [$inst getBBox]]}]
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [find_macros [list $partition]]]
set partition_area 0.0
foreach inst $partitions {
  set partition_area [expr {$partition_area + [area [$inst getBBox]]}]
}
puts [format "%s: core %.0f um2, %d memories %.0f um2, %d partitions %.0f um2" $design $core_area \
  [llength $sram_insts] $sram_area [llength $partitions] $partition_area]

# Find the plain channels between stacked partitions
set channels {}
if {$design ne $partition} {
  verdict [expr {[llength $partitions] == $partition_count}] \
    "partitions: [llength $partitions] instances of $partition, $partition_count expected"
  foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
    set low [$lower getBBox]
    set high [$upper getBBox]
    set x1 [expr {max([$low xMin], [$high xMin])}]
    set x2 [expr {min([$low xMax], [$high xMax])}]
    set width [um [expr {[$high yMin] - [$low yMax]}]]
    set name "[$lower getName] to [$upper getName]"
    verdict [expr {$width >= 0.0 && $width <= $target_channel && $x2 > $x1}] \
      [format "channel %s is %.2f um wide, at most %.1f um" $name $width $target_channel]
    if {$width > 0.0 && $x2 > $x1} {
      lappend channels [list $name $x1 [$low yMax] $x2 [$high yMin]]
    }
  }
}

# Hold the channels to wires and repeaters
set channel_area 0.0
set channel_cells 0
foreach channel $channels {
  lassign $channel name x1 y1 x2 y2
  set channel_area [expr {$channel_area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
  set others {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1} continue
    incr channel_cells
    if {![regexp {^sg13g2_(buf_|inv_|dlygate|antennanp|fill_|decap_)} [[$inst getMaster] getName]]} {
      lappend others "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  verdict [expr {![llength $others]}] \
    "channel $name holds only wires and repeaters ([llength $others] other cells[expr {[llength $others] ? ", such as [lindex $others 0]" : ""}])"
}

# Divide the standard-cell area by the core less memories, partitions and channels
set cell_area [std_cell_area]
set free_area [expr {$core_area - $sram_area - $partition_area - $channel_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "%s: standard cells %.0f um2 (%d in channels), channels %.0f um2, free core %.0f um2" \
  $design $cell_area $channel_cells $channel_area $free_area]
verdict [expr {$utilization >= $target_utilization}] \
  [format "utilization of %s %.2f%% is at least %.1f%%" $design $utilization $target_utilization]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
