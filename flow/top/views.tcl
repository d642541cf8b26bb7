# Top views

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl
source $::env(PROJECT_ROOT)/flow/common/grid.tcl
source $::env(PROJECT_ROOT)/flow/top/settings.tcl
set_thread_count $::env(NUM_CORES)
set build $::env(TOP_BUILD)

# Read the partition's timing views beside the kit's
proc read_top_libs {} {
  read_kit_libs $::macros
  read_liberty -corner slow $::env(CHAN_SLOW_LIB)
  read_liberty -corner fast $::env(CHAN_FAST_LIB)
}

# Read the previous stage
proc load_top_stage {odb} {
  read_db $odb
  read_top_libs
  read_sdc $::env(TOP_SDC)
  set_kit_rc
}

# Return the cells of channel n that belong in the strip: its controller,
# found through the clock gate that drives the partition's clock pin, and
# every cell on a net of the partition's west-edge pins (port buffers and
# tie cells)
proc channel_cells {partition_inst n} {
  set block [ord::get_db_block]
  set driver [[[$partition_inst findITerm ch_clk] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$partition_inst getName]/ch_clk has no driver"
  }
  set prefix [lindex [split [[$driver getInst] getName] /] 0]
  set members {}
  foreach cell [$block getInsts] {
    if {[string match $prefix/* [$cell getName]]} {
      lappend members $cell
    }
  }
  foreach iterm [$partition_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[[$iterm getMTerm] getBBox] eq "NULL" || [[[$iterm getMTerm] getBBox] xMin] != 0} continue
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getType] eq "CORE"} {
        lappend members [$load getInst]
      }
    }
  }
  # Order by name: a cell's handle holds its address, which differs from run
  # to run, so sorting handles made the strip's order and placement vary
  set by_name {}
  foreach cell $members {
    dict set by_name [$cell getName] $cell
  }
  return [list $prefix [lmap name [lsort [dict keys $by_name]] { dict get $by_name $name }]]
}

# Let the repair buffers that landed in a fence join its group, since the
# legalizer keeps every other cell out of the fence
proc join_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach cell [$block getInsts] {
      if {[$cell getGroup] ne "NULL" || [[$cell getMaster] isBlock]} continue
      lassign [$cell getLocation] x y
      if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
        $group addInst $cell
      }
    }
  }
}

# Return the plain channels between stacked partitions, as boxes
proc plain_channels {} {
  set block [ord::get_db_block]
  set boxes [lmap inst [find_macros $::partition] { $inst getBBox }]
  set boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $boxes]
  set channels {}
  foreach below [lrange $boxes 0 end-1] above [lrange $boxes 1 end] {
    lappend channels [list [$below xMin] [$below yMax] [$below xMax] [$above yMin]]
  }
  return $channels
}

# Return whether a cell may stand in a plain channel
proc channel_repeater {inst} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate|antennanp|fill_|decap_)} [[$inst getMaster] getName]]
}

# Legalize, keeping logic out of the plain channels. The legalizer fills
# them when the east region is crowded, so once every cell is legal the
# repeaters in a channel are held, the channel is blocked, and the other
# cells there are moved to its east mouth and legalized again outside it.
proc legalize {} {
  join_fences
  detailed_placement
  set block [ord::get_db_block]
  set held {}
  set moved 0
  set blockages {}
  foreach channel [plain_channels] {
    lassign $channel x1 y1 x2 y2
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set box [$inst getBBox]
      if {[$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1} continue
      if {[channel_repeater $inst]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      } else {
        $inst setLocation $x2 [lindex [$inst getLocation] 1]
        incr moved
      }
    }
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
  if {$moved} {
    detailed_placement
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "Legalized: $moved logic cells moved out of the plain channels, [llength $held] repeaters kept there"
}

# Write each clock's worst and total negative setup slack at the slow corner,
# and its worst hold slack at the fast corner, over all path groups that end
# on the clock
proc report_clock_slack {file} {
  set out [open $file w]
  set line [format "%-9s %9s %10s %8s %9s" clock "setup WNS" "setup TNS" failing "hold WNS"]
  puts $line
  puts $out $line
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set setup {}
    foreach end [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend setup [$end slack]
    }
    set hold {}
    foreach end [find_timing_paths -path_delay min -corner fast -to [get_clocks $clock] \
      -group_path_count 1 -endpoint_path_count 1] {
      lappend hold [$end slack]
    }
    set failing [lmap slack $setup { expr {$slack < 0 ? $slack : [continue]} }]
    set wns [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : "nan"}]
    set hold_wns [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : "nan"}]
    set line [format "%-9s %9.3f %10.3f %8d %9.3f" $clock [expr {$wns * 1e9}] \
      [expr {[tcl::mathop::+ 0.0 {*}$failing] * 1e9}] [llength $failing] [expr {$hold_wns * 1e9}]]
    puts $line
    puts $out $line
  }
  close $out
}
