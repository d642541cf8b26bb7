# Design queries and stage setup

# Return the instances of the named masters
proc find_macros {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

# Return the ports whose names match one of the glob patterns
proc find_ports {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Fill and decap count as empty space
proc is_filler {master} {
  return [regexp {^sg13g2_(fill|decap)_} [$master getName]]
}

# Sum the standard-cell area in um2
proc std_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Read a saved stage with its timing views and constraints. Once the clock
# tree is built, the port budgets count from the registers' mean arrival.
proc load_stage {odb macros sdc {tree_built 0}} {
  read_db $odb
  read_kit_libs $macros
  set_kit_rc
  set ::clock_tree_built $tree_built
  read_constraints $sdc
}
