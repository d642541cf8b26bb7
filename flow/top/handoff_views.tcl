# Top views for chip integration

source $::env(PROJECT_ROOT)/flow/top/views.tcl
set views $build/views_out
set view $::env(TOP_VIEW)
file mkdir $views $build/reports
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {$view eq "lef"} {
  # Write the abstract with every used layer blocked
  set output $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $output.raw

  # Clip the obstructions to the outline, since the bloat reaches past it.
  # TopMetal1 holds the supply straps, which stay as pins, and signal routes
  # between them, which stay blocked.
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set in [open $output.raw]
  set out [open $output w]
  set obstruction 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    if {$obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
      set line [format "%s%g %g %g %g ;" $lead [expr {max(0.0, $x1)}] [expr {max(0.0, $y1)}] \
        [expr {min($width, $x2)}] [expr {min($height, $y2)}]]
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $output.raw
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
read_liberty $::env(CHAN_LIB)

# Extract the routed wires with the kit's rules, which are nominal. The slow
# corner takes 12% more wire capacitance and the fast one 12% less, as the
# partition's views do.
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
set out [open $spef w]
puts -nonewline $out $text
close $out
file delete $spef.raw
read_spef $spef
puts "Parasitics ($view): $spef"

# Time the routed top from its built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $build/reports/7_${view}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $build/reports/7_${view}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/7_${view}_electrical.rpt

# Drop the board drive, which the model would count into every arc
set_drive 0 [all_inputs]
set output $views/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $output
puts "Timing model ($view): $output"
