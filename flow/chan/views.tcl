# Channel partition views for the top

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl
source $::env(PROJECT_ROOT)/flow/common/grid.tcl
source $::env(PROJECT_ROOT)/flow/chan/settings.tcl
set_thread_count $::env(NUM_CORES)
set build $::env(BUILD_DIR)
set views $build/views
set view $::env(CHAN_VIEW)
file mkdir $views $build/reports
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {$view eq "lef"} {
  # Write the abstract with every used layer blocked
  set output $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $output.raw

  # Clip the obstructions to the outline, since the bloat reaches past it and
  # would block the top's routes along the edges. TopMetal1 holds only the
  # supply straps, which stay as pins, so the top may route between them.
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set in [open $output.raw]
  set out [open $output.tmp w]
  set obstruction 0
  set open_layer 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    if {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set open_layer [expr {$layer eq $strap_layer}]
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
  file rename -force $output.tmp $output
  puts "Abstract: $output"
  exit
}

# Read one corner alone, since a model written with several loaded gets the
# slow corner's clock to output at every corner
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1.0}
}
lassign [dict get $corners $view] cell_corner sram_corner capacitance_scale
read_liberty $platform_dir/lib/$cell_corner.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}

# Extract the routed wires with the kit's rules, which are nominal. The slow
# corner takes 12% more wire capacitance and the fast one 12% less, the
# spread of the kit's other rule sets.
set spef $views/${design}_$view.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef.raw
set in [open $spef.raw]
set text [read $in]
close $in
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text]} {
  error "no capacitance unit in $spef.raw"
}
set out [open $spef.tmp w]
puts -nonewline $out $text
close $out
file delete $spef.raw
file rename -force $spef.tmp $spef
read_spef $spef
puts "Parasitics ($view): $spef"

# Time the routed partition from its built tree, with the views' constraints.
# They leave out the board's driving cell, which the model would count into
# every arc.
set ::clock_tree_built 1
read_sdc $views/${design}_func.sdc
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $build/reports/6_${view}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $build/reports/6_${view}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/6_${view}_electrical.rpt

# Write the model under a temporary name, so that the top never reads half a file
set output $views/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $output.tmp
file rename -force $output.tmp $output
puts "Timing model ($view): $output"
