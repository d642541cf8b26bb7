# Stage checks

# Read the constraints and stop on any warning, so that a name that matches
# nothing, or a delay on the wrong kind of port, is not passed over
proc read_constraints {sdc} {
  tee -variable log "read_sdc $sdc"
  set problems [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*$} $log]
  if {$problems} {
    error "$problems warnings while reading $sdc"
  }
  puts "Check: $sdc read without warnings"
}

# Stop on unclocked registers, unconstrained endpoints, missing port delays
# and combinational loops
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found constraint gaps"
  }
  puts "Check: check_setup clean"
}

# Every path between two clocks must be bounded by a crossing exception
proc check_crossings {clocks} {
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1000000 -endpoint_path_count 1]
      set bare {}
      foreach end $ends {
        if {![$end is_path_delay]} {
          lappend bare [get_full_name [$end pin]]
        }
      }
      if {[llength $bare]} {
        error "[llength $bare] paths from $from to $to have no crossing bound, as at [lindex $bare 0]"
      }
      puts "Check: [llength $ends] endpoints from $from to $to, each bounded"
    }
  }
}

# Macros must be fixed, inside the core, on the manufacturing grid and apart
proc check_macros {masters} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [find_macros $masters]
  if {![llength $macros]} {
    error "no instance of $masters"
  }
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name reaches outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
          [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "Check: [llength $macros] macros fixed inside the core, on grid, apart"
}

# Every supply pin must sit on its net, and every supply net must form one grid
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        incr loose
        if {$loose <= 5} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are not on $nets"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "Check: every supply pin on $nets, grids connected"
}
