# Provisional partition views

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
set view $::env(CHAN_VIEW)
set output $::env(CHAN_OUTPUT)
read_db $::env(CHAN_DB)

if {$view eq "lef"} {
  # Write the abstract, every routing layer taken as used
  write_abstract_lef -bloat_occupied_layers $output.raw

  # Clip the obstructions to the outline. The bloat reaches 1.9 um beyond
  # it, which would block the top's routes along the partition's edges.
  # Leave TopMetal1 open but for the supply straps, since the partition uses
  # it for nothing else: the top's straps then join the partition's, and the
  # top's routes may cross between them.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set in [open $output.raw]
  set out [open $output w]
  set obstruction 0
  set open_layer 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    if {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set open_layer [expr {$layer eq "TopMetal1"}]
    }
    if {$obstruction && $open_layer} continue
    if {$obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
      set line [format "%s%g %g %g %g ;" $lead [expr {max(0.0, $x1)}] [expr {max(0.0, $y1)}] \
        [expr {min($width, $x2)}] [expr {min($height, $y2)}]]
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $output.raw
  puts "Partition abstract: $output"
} else {
  # Read one corner only, since a view written with several loaded gets the
  # slow corner's clock to output at every corner
  set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  }
  lassign [dict get $corners $view] cells sram_corner
  read_liberty $platform_dir/lib/$cells.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram_corner.lib
  read_sdc $::env(CHAN_SDC)
  set_kit_rc

  # Drop the board drive, which write_timing_model would add to every arc
  set_drive 0 [all_inputs]

  # Time the placed partition and write its model
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 1 -format end
  write_timing_model -library_name mpla_chan_$view -cell_name mpla_chan $output
  puts "Partition timing model ($view): $output"
}
