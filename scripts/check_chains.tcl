# Scan chain check, sourced by the floorplan check

read_kit_libs $macros
read_sdc $::env(SDC_FILE)
set chain_targets {
  {scan_in[0] scan_out[0] ch_clk core_clk}
  {scan_in[1] scan_out[1] core_clk ch_clk}
}
verdict [expr {[llength $chain_targets] == $target_chains}] "scan: $target_chains chains expected"

# Follow a net through buffers to the scan data pins and ports that it feeds
proc scan_loads {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend pins $inst
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $pins $ports]
}

# Follow a net back through buffers to the port that drives it
proc driving_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf_|dlygate)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set on_chain 0
foreach target $chain_targets {
  lassign $target in_port out_port clock other
  set domain {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [sta::sta_to_db_inst $cell] 1
  }
  set falling {}
  foreach cell [all_registers -fall_clock $clock -cells] {
    dict set falling [sta::sta_to_db_inst $cell] 1
  }

  # Walk the chain from its input port
  set chain {}
  set problems {}
  set net [[$block findBTerm $in_port] getNet]
  set ended 0
  while {$net ne "NULL" && [llength $chain] <= [llength $scan_cells]} {
    lassign [scan_loads $net] pins ports
    if {$out_port in $ports} {
      set ended 1
      break
    }
    if {[llength $pins] != 1} {
      lappend problems "[llength $pins] scan data loads after [llength $chain] registers"
      break
    }
    set inst [lindex $pins 0]
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
  }
  incr on_chain [llength $chain]
  verdict [expr {$ended && ![llength $problems]}] \
    "scan: chain $in_port reaches $out_port through [llength $chain] registers[expr {[llength $problems] ? ", [lindex $problems 0]" : ""}]"

  # Hold the chain to one clock, falling-edge registers first
  set foreign 0
  set order_ok 1
  set rising_seen 0
  set enables_ok 1
  foreach inst $chain {
    if {![dict exists $domain $inst]} {
      incr foreign
    }
    if {[dict exists $falling $inst]} {
      if {$rising_seen} {
        set order_ok 0
      }
    } else {
      set rising_seen 1
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [driving_port $enable] ne "scan_en"} {
      set enables_ok 0
    }
  }
  verdict [expr {[llength $chain] && !$foreign}] "scan: chain $in_port holds only $clock registers ($foreign others)"
  verdict $order_ok "scan: chain $in_port shifts its falling-edge registers first"
  verdict $enables_ok "scan: every register of chain $in_port has its scan enable from scan_en"
  if {[llength $chain]} {
    set last [lindex $chain end]
    set crossing [llength [find_timing_paths -from [get_clocks $other] -to [get_pins -quiet [$last getName]/D]]]
    verdict [expr {!$crossing}] \
      "scan: chain $in_port ends on [$last getName], which takes no data from $other"
  }
}
verdict [expr {$on_chain == [llength $scan_cells]}] "scan: $on_chain of [llength $scan_cells] scan registers on a chain"
