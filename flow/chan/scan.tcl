# Channel partition scan chains

# Stitch one chain per clock domain, by location, from the roughly placed
# cells. Chain 0 holds the ch_clk registers, with the falling-edge capture
# registers first so that each shift moves every bit exactly once, and
# chain 1 the core_clk registers.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_specs {
  {scan_in[0] scan_out[0] ch_clk core_clk}
  {scan_in[1] scan_out[1] core_clk ch_clk}
}

# Return the scan registers clocked by the given edge of a clock
proc scan_registers {edge clock} {
  set found {}
  foreach cell [all_registers -$edge $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Order registers in a snake, out from the port's edge along the lower half
# of their spread and back along the upper half, column by column
proc snake_order {insts from_west} {
  set ys [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 1 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set column [expr {round(20.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set order {}
  foreach band {lower upper} {
    set columns [dict create]
    foreach inst $insts {
      lassign [$inst getLocation] x y
      if {($band eq "lower") != ($y < $middle)} continue
      dict lappend columns [expr {$x / $column}] [list $y $inst]
    }
    set keys [lsort -integer [dict keys $columns]]
    if {($band eq "lower") != $from_west} {
      set keys [lreverse $keys]
    }
    set upward 1
    foreach key $keys {
      set cells [lsort -integer -index 0 [dict get $columns $key]]
      if {!$upward} {
        set cells [lreverse $cells]
      }
      foreach cell $cells {
        lappend order [lindex $cell 1]
      }
      set upward [expr {!$upward}]
    }
  }
  return $order
}

# A synchronizer's first stage, or a register that reads the record FIFO,
# takes data from the other clock
proc takes_other_clock {inst other} {
  set pin [get_pins -quiet [$inst getName]/D]
  return [expr {[llength [find_timing_paths -from [get_clocks $other] -to $pin]] > 0}]
}

set stitched 0
foreach spec $chain_specs {
  lassign $spec in_port out_port clock other
  set from_west [expr {[lsearch -exact $west_pins $in_port] >= 0}]
  set falling [snake_order [scan_registers fall_clock $clock] $from_west]
  set rising [snake_order [scan_registers rise_clock $clock] $from_west]
  set chain [concat $falling $rising]

  # Keep a register that takes data from the other clock off the end of the chain
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0 && [takes_other_clock [lindex $chain $index] $other]} {incr index -1} {}
  if {$index != $last} {
    set chain [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $chain [expr {$index + 1}] end] \
      [list [lindex $chain $index]]]
  }

  # Connect the scan data in order, and every scan enable
  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # Drive the scan output from the last register, in place of its tie cell
  set out_bterm [$block findBTerm $out_port]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net

  puts "Scan: chain $in_port to $out_port holds [llength $chain] $clock registers,\
    [llength $falling] of them on the falling edge"
  incr stitched [llength $chain]
}

# Every scan register must sit on a chain
set registers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr registers
  }
}
if {$stitched != $registers} {
  error "scan: $stitched of $registers scan registers are on a chain"
}
