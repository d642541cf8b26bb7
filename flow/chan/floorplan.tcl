# Channel partition floorplan

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/chan/settings.tcl
set_thread_count $::env(NUM_CORES)
set build $::env(BUILD_DIR)

# Read the synthesized netlist
read_kit_lefs $macros
read_kit_libs $macros
read_verilog $build/1_synth.v
link_design $design
read_constraints $::env(SDC_FILE)
set_kit_rc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Drop the buffers that logic mapping left behind
set synth_cells [llength [$block getInsts]]
set synth_area [std_cell_area]
remove_buffers
puts [format "Netlist: %d cells and %.0f um2 as synthesized, %d cells and %.0f um2 without mapping buffers" \
  $synth_cells $synth_area [llength [$block getInsts]] [std_cell_area]]

# Swap registers for scan registers while there is no power grid, since
# scan_replace fails on IHP once the grid exists
if {$::env(SCAN)} {
  scan_replace
  set cell_area [std_cell_area]
  puts [format "Scan: registers replaced, %.0f um2 of cells" $cell_area]
}

# Order the banks west to east by lane
set banks {}
foreach inst [find_macros $macros] {
  if {![regexp $bank_pattern [$inst getName] -> lane]} {
    error "bank [$inst getName] has no lane number"
  }
  lappend banks [list $lane $inst]
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set bank_area [expr {[llength $banks] * double($bank_width) * $bank_height / $dbu / $dbu}]

# Give every other tied pin its own tie cell, since one tie per constant
# would stretch across the die. Registers without a reset are most of them.
foreach cell {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set lib [get_name [get_property [lindex [get_lib_cell [lindex [split $cell /] 0]] 0] library]]
  repair_tie_fanout -separation 2 $lib/$cell
}

# Let one tie cell serve up to eight neighbouring bank pins, since the
# bank's test and byte-mask pins take most of the constants
set tie_span [expr {round(16.0 * $dbu)}]
set ties 0
foreach bank $banks {
  set tied [dict create]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
        dict lappend tied [$master getName] [list [[$iterm getBBox] xMin] $iterm $net]
      }
    }
  }
  dict for {master pins} $tied {
    set group {}
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin x iterm net
      if {[llength $group] == 8 || ([llength $group] && $x - [lindex $group 0 0] > $tie_span)} {
        set group {}
      }
      if {![llength $group]} {
        incr ties
      } else {
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            odb::dbInst_destroy [$term getInst]
          }
        }
        $iterm disconnect
        odb::dbNet_destroy $net
        $iterm connect [lindex $group 0 2]
      }
      lappend group $pin
    }
  }
}
set cell_area [std_cell_area]
puts [format "Netlist: %d cells and %.0f um2 with ties split, %d of them serving the banks" \
  [llength [$block getInsts]] $cell_area $ties]

# Size the core for the utilization over the area outside the banks. The
# height is rounded down to whole rows, and the width then grows beside the
# east bank until the free area is exact.
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set gap [expr {round($bank_gap * $dbu)}]
set bank_row [expr {double([llength $banks] * $bank_width + ([llength $banks] - 1) * $gap) / $dbu}]
set core_needed [expr {$cell_area / $utilization + $bank_area}]
set rows [expr {int(floor($core_needed / $bank_row / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_needed / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
if {$core_width < $bank_row} {
  error "core width $core_width um is narrower than the bank row"
}
set core_x $core_margin_x
set core_y $core_margin_y
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(PROJECT_ROOT)/flow/common/tracks.tcl
set free_area [expr {$core_width * $core_height - $bank_area}]
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
puts [format "Core: %.2f x %.2f um in %d rows, utilization %.2f%% of %.0f um2 outside the banks" \
  $core_width $core_height $rows [expr {100.0 * $cell_area / $free_area}] $free_area]
puts [format "Die: %.2f x %.2f um" $die_width $die_height]

# Stand the banks along the north edge, pins facing south onto the strip
set core [$block getCoreArea]
set bank_y [expr {[$core yMax] - $bank_height}]
set x [$core xMin]
foreach bank $banks {
  $bank setOrient $bank_orient
  $bank setLocation $x $bank_y
  $bank setPlacementStatus FIRM
  puts [format "Bank %s at %.2f %.2f %s" [$bank getName] [expr {double($x) / $dbu}] \
    [expr {double($bank_y) / $dbu}] $bank_orient]
  set x [expr {$x + $bank_width + $gap}]
}

# Keep cells out of a halo around each bank and out of the gaps between them
set halo [expr {round($bank_halo * $dbu)}]
foreach bank $banks {
  set box [$bank getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {[$box yMin] - $halo}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [$core yMax]
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo -row_min_width $row_min_width

# Put the pins on the side that faces their logic at the top
source $::env(PROJECT_ROOT)/flow/chan/pins.tcl

# Route signals globally on Metal2 to Metal5, leaving Metal1 to pin access
set_routing_layers -signal $signal_layers -clock $signal_layers

write_db $build/2_floorplan.odb
