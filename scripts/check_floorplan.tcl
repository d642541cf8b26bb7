# Channel partition floorplan check

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl
source $::env(PROJECT_ROOT)/flow/common/grid.tcl
source $::env(PROJECT_ROOT)/flow/chan/settings.tcl

# Targets of the specification
set target_utilization 56.0
set target_banks 4
set target_bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set target_keepout 10.0
set target_signal_layer Metal5
set target_supply_layer TopMetal1
set target_chains 2
set target_west {smp_data* smp_mark ch_clk ch_rst_n run clear idle busy sts_* scan_in[0] scan_out[0]}
set target_east {core_clk core_rst_n rd_* cfg_* scan_en test_mode scan_in[1] scan_out[1]}

# The die is sized from the netlist at the floorplan. Rounding the core to
# whole sites moves the figure by under 0.05 points, hence 0.1.
set floorplan_tolerance 0.1

# Placement adds a buffer at each switching port (0.7 points) and buffer
# trees on every net with more loads than the kit's fanout limit of 8, mostly
# resets and enables (2.3 points on this netlist), so the placed figure may
# stand up to 3.5 points above the target.
set placed_allowance 3.5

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

puts "Checking $::env(CHECK_DB) against the floorplan and scan targets"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Settings
verdict [expr {abs($utilization * 100 - $target_utilization) < 1e-6}] \
  "settings: utilization $utilization is the target's [expr {$target_utilization / 100}]"
verdict [expr {[lsort $west_pins] eq [lsort $target_west]}] "settings: west pins are $target_west"
verdict [expr {[lsort $east_pins] eq [lsort $target_east]}] "settings: east pins are $target_east"
verdict [expr {$bank_halo >= $target_keepout}] "settings: bank halo $bank_halo um is at least $target_keepout um"
verdict [expr {[lindex [split $signal_layers -] end] eq $target_signal_layer && $top_signal_layer eq $target_signal_layer}] \
  "settings: signals route up to $target_signal_layer ($signal_layers)"
verdict [expr {$strap_layer eq $target_supply_layer}] "settings: supply pins on $target_supply_layer"

# Utilization, cells over the core less the banks
set banks [find_macros [list $target_bank_master]]
set bank_area 0.0
foreach bank $banks {
  set box [$bank getBBox]
  set bank_area [expr {$bank_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $bank_area}]
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
  verdict 0 "utilization at floorplan: the database does not record the floorplan's cell area"
} else {
  set sized [expr {100.0 * [$property getValue] / $free_area}]
  verdict [expr {abs($sized - $target_utilization) <= $floorplan_tolerance}] \
    [format "utilization at floorplan %.2f%% is within %.1f of %.1f%%" $sized $floorplan_tolerance $target_utilization]
}
set placed [expr {100.0 * [std_cell_area] / $free_area}]
verdict [expr {$placed >= $target_utilization - $floorplan_tolerance && $placed <= $target_utilization + $placed_allowance}] \
  [format "utilization as placed %.2f%% is within %.1f%% to %.1f%%" $placed \
    [expr {$target_utilization - $floorplan_tolerance}] [expr {$target_utilization + $placed_allowance}]]

# Banks along the north edge, lanes west to east, pins facing south
verdict [expr {[llength $banks] == $target_banks}] "banks: [llength $banks] instances of $target_bank_master, $target_banks expected"
set lanes {}
foreach bank $banks {
  set name [$bank getName]
  set box [$bank getBBox]
  set lane ""
  regexp $bank_pattern $name -> lane
  lappend lanes [list $lane [$box xMin]]
  verdict [expr {[$box yMax] == [$core yMax]}] "bank $name stands against the core's north edge"
  set south 1
  foreach iterm [$bank getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getBBox] yMin] != [$box yMin]} {
      set south 0
    }
  }
  verdict [expr {$south && [$bank getOrient] eq $bank_orient}] \
    "bank $name is placed [$bank getOrient] with every signal pin on its south edge"
}
set order [lmap entry [lsort -integer -index 1 $lanes] { lindex $entry 0 }]
verdict [expr {$order eq {0 1 2 3}}] "banks run lane 0 to lane 3 from west to east (found $order)"

# Keep-outs around the banks
set keepout [expr {round($target_keepout * $dbu)}]
foreach bank $banks {
  set box [$bank getBBox]
  set x1 [expr {max([$core xMin], [$box xMin] - $keepout)}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {min([$core xMax], [$box xMax] + $keepout)}]
  set y2 [$box yMax]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 &&
        [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  verdict $covered "bank [$bank getName] has a hard placement blockage $target_keepout um around it"
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      lappend intruders [$inst getName]
    }
  }
  verdict [expr {![llength $intruders]}] \
    "bank [$bank getName] keep-out holds no cell ([llength $intruders] found[expr {[llength $intruders] ? ", as [lindex $intruders 0]" : ""}])"
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      incr rows
    }
  }
  verdict [expr {!$rows}] "bank [$bank getName] keep-out holds no row ($rows found)"
}

# Pins on their sides, beside the strip, on the pin layers
set bank_bottom [lindex [lsort -integer [lmap bank $banks { [$bank getBBox] yMin }]] 0]
set strip_top [expr {$bank_bottom - $keepout}]
set west [find_ports $target_west]
set east [find_ports $target_east]
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set name [$bterm getName]
  set side [expr {$bterm in $west ? "west" : ($bterm in $east ? "east" : "none")}]
  set edge [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
  set pins [$bterm getBPins]
  set ok [expr {$side ne "none" && [llength $pins]}]
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [expr {$side eq "west" ? [$box xMin] == $edge : [$box xMax] == $edge}]
      if {!$on_edge || [$box yMax] > $strip_top || [$box yMin] < [$core yMin] || $layer ni $pin_layers} {
        set ok 0
      }
    }
  }
  if {!$ok} {
    lappend wrong "$name ($side)"
  }
}
verdict [expr {![llength $wrong]}] \
  "pins: [expr {$count - [llength $wrong]}] of $count on their side beside the strip, on $pin_layers[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 9]" : ""}]"

# Routing layers
set top_level [[$tech findLayer $target_signal_layer] getRoutingLevel]
verdict [expr {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] <= $top_level}] \
  "routing: the database routes signals up to routing level [$block getMaxRoutingLayer], $target_signal_layer is $top_level"
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high
    }
  }
}
verdict [expr {!$high}] "routing: no signal wire above $target_signal_layer ($high shapes found)"
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq [list $target_supply_layer]}] "supply pin $name on $target_supply_layer (found $layers)"
}

# Scan chains
set scan_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    lappend scan_cells $inst
  }
}
if {![llength $scan_cells]} {
  puts "NOTE scan: no scan registers in this database, chains not checked"
} else {
  source $::env(PROJECT_ROOT)/scripts/check_chains.tcl
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
