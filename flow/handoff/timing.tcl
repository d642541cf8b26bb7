# Hand-off corners and slack figures

# Kit views of each corner
set handoff_corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}

# Read one corner's cells, memories and partition models
proc read_corner_libs {corner macros models} {
  lassign [dict get $::handoff_corners $corner] cells memories
  read_liberty $::platform_dir/lib/$cells.lib
  foreach macro $macros {
    read_liberty $::sram_dir/lib/${macro}_$memories.lib
  }
  foreach model $models {
    read_liberty $model
  }
}

# Return the worst slack in ns of the constrained paths that match, or none
proc worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}

# Return the worst setup and hold slack over every path, and over the paths
# from the inputs and to the outputs, where the port budgets act
proc slack_figures {} {
  set figures {}
  foreach side {max min} check {setup hold} {
    dict set figures $check [worst_slack $side]
    dict set figures ${check}_inputs [worst_slack $side -from [all_inputs -no_clocks]]
    dict set figures ${check}_outputs [worst_slack $side -to [all_outputs]]
  }
  return $figures
}
