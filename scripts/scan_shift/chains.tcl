# Scan chain tracing for the shift simulation

set out $::env(SCAN_OUT)
set design $::env(SCAN_DESIGN)
set margin $::env(SCAN_MARGIN)
set failed 0

# Read the kit's cells and memories, then the netlists
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $cell_lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
foreach netlist $::env(SCAN_NETLISTS) {
  puts "scan: reading $netlist"
  read_verilog $netlist
}
link_design $design

# Take the clocks and the shift setting from the shift constraints
read_sdc $::env(SCAN_SDC)
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    puts "FAIL scan: clock $name has [llength $sources] source ports, one expected"
    exit 1
  }
  set period [get_property $clock period]
  set rise [sta::time_sta_ui [$clock time rise]]
  set fall [sta::time_sta_ui [$clock time fall]]
  dict set clocks $name [list [get_full_name [lindex $sources 0]] $period $rise $fall]
}

# Read the scan ports' delays back from the constraints, as the tool holds them
set port_delays [dict create]
write_sdc -no_timestamp $out/shift.sdc
set constraints [open $out/shift.sdc]
foreach line [split [read $constraints] \n] {
  if {![regexp {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(.*)\}\]$} \
          $line -> value clock options ports]} continue
  set edge [expr {[string match *-clock_fall* $options] ? 3 : 2}]
  set bounds [lmap bound {min max} { expr {[string match "*-$bound *" $options] ? $bound : [continue]} }]
  if {![llength $bounds]} {
    set bounds {min max}
  }
  foreach port $ports {
    if {![string match scan_* $port]} continue
    foreach bound $bounds {
      dict lappend port_delays $port [list $clock $edge $bound $value]
    }
  }
}
close $constraints

# Return a scan port's window as clock, edge, earliest and latest delay
proc port_window {port} {
  if {![dict exists $::port_delays $port]} {
    return {}
  }
  set delays [dict get $::port_delays $port]
  set references [lsort -unique [lmap delay $delays { lrange $delay 0 1 }]]
  if {[llength $references] != 1} {
    return {}
  }
  set earliest [lmap delay $delays { expr {[lindex $delay 2] eq "min" ? [lindex $delay 3] : [continue]} }]
  set latest [lmap delay $delays { expr {[lindex $delay 2] eq "max" ? [lindex $delay 3] : [continue]} }]
  if {![llength $earliest] || ![llength $latest]} {
    return {}
  }
  return [list {*}[lindex $references 0] [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
}
set timed $::env(SCAN_TIMED)

# Note each register's clock and active edge
set register_clock [dict create]
dict for {name clock} $clocks {
  foreach {edge offset} {rise_clock 2 fall_clock 3} {
    foreach cell [all_registers -$edge $name -cells] {
      dict set register_clock [get_full_name $cell] [list $name [lindex $clock $offset]]
    }
  }
}

# Return the leaf loads of a net, and the top-level outputs on it
proc net_loads {net} {
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "output"} {
        lappend loads $pin
      }
    } elseif {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# Follow a net through buffers and inverters to the scan inputs and output
# ports that it reaches, each with the number of inversions on the way
proc scan_reach {net parity} {
  set found {}
  set queue [list [list $net $parity]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [net_loads $net] {
      if {[$pin is_top_level_port]} {
        lappend found [list port [get_full_name $pin] $parity]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {[string match sg13g2_sdf* $master] && $pin_name eq "SCD"} {
        lappend found [list register [get_full_name $cell] $parity]
      } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
        set step [string match sg13g2_inv_* $master]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next]} {
            lappend queue [list $next [expr {$parity ^ $step}]]
          }
        }
      }
    }
  }
  return $found
}

# Return the time of the first edge strictly after a given time
proc next_edge {time edge period} {
  set count [expr {floor(($time - $edge) / $period + 1e-6) + 1}]
  return [expr {$edge + $count * $period}]
}

# Walk every chain from its input port
set scan_inputs [lsort -dictionary [lmap port [get_ports -quiet scan_in*] { get_full_name $port }]]
if {![llength $scan_inputs]} {
  puts "FAIL scan: $design has no scan_in port"
  exit 1
}
set chains {}
set scan_registers [llength [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_sdf*" *]]
foreach in_port $scan_inputs {
  regexp {\[(\d+)\]} $in_port -> index
  set out_port "scan_out\[$index\]"
  set net [get_nets -quiet $in_port]
  if {[llength $net] != 1} {
    puts "FAIL scan: no net on $in_port"
    incr failed
    continue
  }
  set parity 0
  set registers {}
  set problem ""
  while {1} {
    set reach [scan_reach $net $parity]
    set ports [lsearch -exact -all -inline -index 0 $reach port]
    set loads [lsearch -exact -all -inline -index 0 $reach register]
    if {[lsearch -exact -index 1 $ports $out_port] >= 0} {
      set parity [lindex [lsearch -exact -inline -index 1 $ports $out_port] 2]
      break
    }
    if {[llength $loads] != 1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set source " (net [get_full_name $net][expr {[llength $driver] ? ", driven by [get_full_name [lindex $driver 0]]" : ""}])"
      set problem "[llength $loads] scan inputs after [llength $registers] registers$source"
      break
    }
    lassign [lindex $loads 0] kind register parity
    if {[llength $registers] > $scan_registers} {
      set problem "loop after [llength $registers] registers"
      break
    }
    lappend registers $register
    set output [get_pins -quiet $register/Q]
    if {![llength $output]} {
      set problem "$register has no Q pin"
      break
    }
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net]} {
      set problem "$register/Q drives nothing"
      break
    }
  }
  if {$problem ne ""} {
    puts "FAIL scan: chain $index does not reach $out_port from $in_port: $problem"
    incr failed
    continue
  }
  if {![llength $registers]} {
    puts "FAIL scan: chain $index joins $in_port to $out_port through no register"
    incr failed
    continue
  }

  # Check that every register has a shift clock of one period
  set first [lindex $registers 0]
  set last [lindex $registers end]
  set unclocked [lmap register $registers { expr {[dict exists $register_clock $register] ? [continue] : $register} }]
  if {[llength $unclocked]} {
    puts "FAIL scan: chain $index holds [llength $unclocked] registers without a shift clock, such as [lindex $unclocked 0]"
    incr failed
    continue
  }
  set in_clock [lindex [dict get $register_clock $first] 0]
  set out_clock [lindex [dict get $register_clock $last] 0]
  lassign [dict get $clocks $in_clock] in_source period in_rise in_fall
  lassign [dict get $clocks $out_clock] out_source out_period out_rise out_fall
  set periods [lsort -unique [lmap register $registers { lindex [dict get $clocks [lindex [dict get $register_clock $register] 0]] 1 }]]
  if {[llength $periods] != 1} {
    puts "FAIL scan: chain $index mixes shift periods $periods"
    incr failed
    continue
  }

  # Take the port windows, or a quarter period after the edge where no port is timed
  set in_window [port_window $in_port]
  set out_window [port_window $out_port]
  if {$timed && ![llength $in_window]} {
    puts "FAIL scan: chain $index has no input delay window on $in_port in the shift constraints"
    incr failed
    continue
  }
  if {$timed && ![llength $out_window]} {
    puts "FAIL scan: chain $index has no output delay window on $out_port in the shift constraints"
    incr failed
    continue
  }
  if {![llength $in_window]} {
    set in_window [list $in_clock 2 0.0 [expr {$period / 4.0}]]
  }
  if {![llength $out_window]} {
    set out_window [list $out_clock 2 0.0 [expr {$period / 4.0}]]
  }

  # Drive each bit in the middle of its input window after the clock edge,
  # and sample it in the middle of its output window before the next edge.
  # Neither goes on the edge itself, where the simulation races.
  lassign $in_window clock edge earliest latest
  set drive [expr {[lindex [dict get $clocks $clock] $edge] + (max($earliest, 0.0) + $latest) / 2.0}]
  lassign $out_window clock edge earliest latest
  set sample [expr {[lindex [dict get $clocks $clock] $edge] + $period - (max($earliest, 0.0) + $latest) / 2.0}]
  set drive_phase [expr {$drive - $in_rise - floor(($drive - $in_rise) / $period) * $period}]
  set sample_phase [expr {$sample - $out_rise - floor(($sample - $out_rise) / $period) * $period}]

  # Time one bit through the chain
  set time $drive
  set falling 0
  set shadows 0
  set previous_rising 0
  foreach register $registers {
    lassign [dict get $register_clock $register] clock edge
    set rising [expr {$edge == [lindex [dict get $clocks $clock] 2]}]
    if {!$rising} {
      incr falling
      if {$previous_rising} {
        incr shadows
      }
    }
    set previous_rising $rising
    set time [next_edge $time $edge $period]
  }
  set latency [expr {int(ceil(($time - $sample) / $period - 1e-6))}]
  set domains [lsort -unique [lmap register $registers { lindex [dict get $register_clock $register] 0 }]]
  puts "scan: chain $index from $in_port to $out_port: [llength $registers] registers on $domains,\
    $falling on the falling edge, [expr {$parity ? "inverting" : "not inverting"}], $latency shift cycles,\
    driven [format %.2f $drive_phase] ns and sampled [format %.2f $sample_phase] ns after the rising edge"

  # Check that the latency rule below applies
  if {$drive_phase <= 0.0 || $drive_phase >= $in_fall - $in_rise} {
    puts "FAIL scan: chain $index is driven [format %.2f $drive_phase] ns after $in_clock rises, not between its rising and falling edges"
    incr failed
  }
  if {$sample_phase <= $out_fall - $out_rise} {
    puts "FAIL scan: chain $index is sampled [format %.2f $sample_phase] ns after $out_clock rises, not between its falling and next rising edges"
    incr failed
  }

  # Every register must hold a bit of its own, since a falling-edge register
  # behind a rising-edge one repeats its bit half a cycle later. A bit driven
  # before the falling edge is taken by a leading falling-edge register at
  # that edge rather than the next rising one, so such a chain shifts in one
  # cycle fewer than it has registers.
  set expected [expr {[llength $registers] - ([lindex [dict get $register_clock $first] 1] != $in_rise)}]
  if {$shadows || $latency != $expected} {
    puts "FAIL scan: chain $index shifts [llength $registers] registers in $latency cycles, with $shadows\
      falling-edge registers behind a rising-edge one that hold no bit of their own ($expected cycles expected)"
    incr failed
  }
  lappend chains [list $index [llength $registers] $latency $parity $in_source $out_source $drive $sample $period $first $last]
}

# Count the registers on chains, since scan is full
set on_chain [tcl::mathop::+ 0 {*}[lmap chain $chains { lindex $chain 1 }]]
set plain 0
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_* $master] && ![string match sg13g2_sdf* $master]} {
    incr plain
  }
}
if {$on_chain == $scan_registers && !$plain} {
  puts "scan: all $scan_registers scan registers on a traced chain"
} else {
  puts "FAIL scan: $on_chain of $scan_registers scan registers on a traced chain, $plain registers without scan"
  incr failed
}

# Write the list for the report and the harness for the testbench
set list [open $out/chains.txt w]
foreach chain $chains {
  puts $list $chain
}
close $list

set high_patterns [split $::env(SCAN_HIGH)]
set harness [open $out/harness.vh w]
puts $harness "localparam CHAINS = [llength $chains];"
puts $harness "localparam MARGIN = $margin;"
set cycles [tcl::mathfunc::max 1 {*}[lmap chain $chains { expr {[lindex $chain 2] + [lindex $chain 1] + $margin} }]]
puts $harness "localparam CYCLES = $cycles;"
puts $harness "localparam START = [expr {2.0 * [tcl::mathfunc::max {*}[lmap {name clock} $clocks { lindex $clock 1 }]]}];"

# Describe each chain
foreach {function field} {chain_index 0 chain_length 1 chain_latency 2 chain_invert 3} {
  puts $harness "function integer ${function}(input integer chain);"
  puts $harness "  case (chain)"
  set position 0
  foreach chain $chains {
    puts $harness "    $position: $function = [lindex $chain $field];"
    incr position
  }
  puts $harness "    default: $function = 0;"
  puts $harness "  endcase"
  puts $harness "endfunction"
}

# Hold the scan and test enables and the resets high, every other input
# but the clocks low
set buses {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[(\d+)\]$} [get_full_name $port] -> base bit]} {
    dict lappend buses $base $bit
  }
}
proc is_high {name} {
  foreach pattern $::high_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set clock_ports [lmap {name clock} $clocks { lindex $clock 0 }]
set connections {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set key $base
    set width [expr {[tcl::mathfunc::max {*}[dict get $buses $base]] + 1}]
  } else {
    set key $name
    set width 1
  }
  if {[dict exists $connections $key]} continue
  if {$direction eq "output"} {
    puts $harness "wire \[[expr {$width - 1}]:0\] $key;"
  } elseif {$key in $clock_ports} {
    puts $harness "reg $key = 1'b0;"
  } elseif {$key eq "scan_in"} {
    puts $harness "reg \[[expr {$width - 1}]:0\] $key = 0;"
  } else {
    set value [expr {[is_high $key] ? "{$width{1'b1}}" : "{$width{1'b0}}"}]
    puts $harness "wire \[[expr {$width - 1}]:0\] $key = $value;"
  }
  dict set connections $key ".$key\($key\)"
}
puts $harness "$design dut ([join [dict values $connections] {, }]);"

# Run every clock on its shift waveform
dict for {name clock} $clocks {
  lassign $clock port period rise fall
  puts $harness "initial begin"
  puts $harness "  #(START + $rise);"
  puts $harness "  forever begin $port = 1'b1; #([expr {$fall - $rise}]); $port = 1'b0; #([expr {$period - $fall + $rise}]); end"
  puts $harness "end"
}

# Drive and sample each chain on its own clocks
set position 0
foreach chain $chains {
  lassign $chain index length latency parity in_source out_source drive sample period
  puts $harness "initial begin #(START + $drive); forever begin scan_in\[$index\] = shift_in($position); #($period); end end"
  puts $harness "initial begin #(START + $sample); forever begin shift_out($position, scan_out\[$index\]); #($period); end end"
  incr position
}
close $harness

if {$failed || ![llength $chains]} {
  puts "FAIL scan: [llength $chains] chains traced, $failed broken"
  exit 1
}
