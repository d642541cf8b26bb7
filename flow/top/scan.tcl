# Top scan chains

# Chain k of 0 to 3 runs through the partition's own ch_clk chain and then
# the chk_clk registers of the top, which are the channel controller's. Chain
# 4 runs through the top's core_clk registers and then each partition's
# core_clk chain from the south, and chain 5 through the pclk registers.
# Each chain stays in one clock domain, and the top's tree balances every
# domain across both levels, so the chains need no lockup latch.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_specs {
  {0 ch0_clk {{u_chan0 0}}}
  {1 ch1_clk {{u_chan1 0}}}
  {2 ch2_clk {{u_chan2 0}}}
  {3 ch3_clk {{u_chan3 0}}}
  {4 core_clk {{u_chan0 1} {u_chan1 1} {u_chan2 1} {u_chan3 1}}}
  {5 pclk {}}
}
set scan_buffer sg13g2_buf_4

# Put a buffer between a port and its net, beside the port
proc buffer_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set outer [$bterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] "scan_port_[string map {[ _ ] {}} $name]"]
  set inner [odb::dbNet_create $block "[$inst getName]_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      set pin [$iterm getMTerm]
      $iterm disconnect
      [[$iterm getInst] findITerm [$pin getName]] connect $inner
    }
    [$inst findITerm A] connect $outer
    [$inst findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $outer
    [$inst findITerm X] connect $inner
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inner
}

# Remove the tie cell that holds a net, and the net
proc untie {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

# Order registers in a serpentine of horizontal bands, from the band nearest
# the start point. The band height balances the runs along the bands against
# the steps between them.
proc serpentine {insts start_x start_y} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x_max - $x_min)) * max(1.0, double($y_max - $y_min))}]
  set band [expr {max(5.0 * $::dbu, sqrt(3.0 * $area / [llength $insts]))}]
  set bands [dict create]
  foreach inst $insts x $xs y $ys {
    dict lappend bands [expr {int(($y - $y_min) / $band)}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {abs($start_y - $y_max) < abs($start_y - $y_min)} {
    set keys [lreverse $keys]
  }
  set eastward [expr {abs($start_x - $x_min) < abs($start_x - $x_max)}]
  set order {}
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A synchronizer stage, or any register that takes data from another clock,
# must not drive a port, a partition or anything else that the scan enable
# does not hold off
proc takes_foreign_data {inst clock} {
  if {[string match *sync_q* [$inst getName]]} {
    return 1
  }
  set pin [get_pins -quiet [$inst getName]/D]
  foreach other [all_clocks] {
    if {[get_name $other] eq $clock} continue
    if {[llength [find_timing_paths -from $other -to $pin]]} {
      return 1
    }
  }
  return 0
}

# Buffer the test ports that have no buffer yet
foreach name {scan_en test_mode} {
  set loads [[[$block findBTerm $name] getNet] getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  buffer_port $name
}
set scan_enable [[[$block findInst u_chan0] findITerm scan_en] getNet]

set stitched 0
foreach spec $chain_specs {
  lassign $spec index clock segments
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"

  # A channel chain starts with its partition's chain
  set previous [buffer_port $in_port]
  set partition_first [expr {$index < 4}]
  set start_box [[$block findBTerm $in_port] getBBox]
  if {$partition_first} {
    foreach segment $segments {
      lassign $segment name pin
      set chan_inst [$block findInst $name]
      set scan_in [$chan_inst findITerm "scan_in\[$pin\]"]
      untie [$scan_in getNet]
      $scan_in connect $previous
      set scan_out [$chan_inst findITerm "scan_out\[$pin\]"]
      set previous [$scan_out getNet]
      set start_box [$scan_out getBBox]
    }
  }

  # Order the top's registers from the input port, or from the end of the
  # partition's chain
  set registers {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  set chain [serpentine $registers [$start_box xMin] [$start_box yMin]]

  # Move the last register that takes no foreign data to the end
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position >= 0 && [takes_foreign_data [lindex $chain $position] $clock]} {incr position -1} {}
  if {$position < 0} {
    error "scan: every $clock register takes data from another clock"
  }
  if {$position != $last} {
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
  }

  # Connect the scan data in order, and every scan enable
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

  # Join the partitions' core_clk chains in turn, in place of their tie cells
  foreach segment [expr {$partition_first ? {} : $segments}] {
    lassign $segment name pin
    set chan_inst [$block findInst $name]
    set scan_in [$chan_inst findITerm "scan_in\[$pin\]"]
    untie [$scan_in getNet]
    $scan_in connect $previous
    set previous [[$chan_inst findITerm "scan_out\[$pin\]"] getNet]
  }

  # Drive the scan output from the end of the chain, in place of its tie cell
  set out_bterm [$block findBTerm $out_port]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  untie $tie_net
  $out_bterm connect $previous
  buffer_port $out_port

  puts "Scan: chain $index holds [expr {$partition_first ? "[llength $segments] partition chain, then " : ""}][llength $chain]\
    $clock registers of the top, the last [[lindex $chain end] getName][expr {$partition_first ? "" : ", then [llength $segments] partition chains"}]"
  incr stitched [llength $chain]
}

# Every scan register of the top must sit on a chain
set registers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr registers
  }
}
if {$stitched != $registers} {
  error "scan: $stitched of $registers scan registers are on a chain"
}
