# Hand-off constraints read back

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/handoff/timing.tcl
set design $::env(HANDOFF_DESIGN)
set level [dict get {mpla_chan chan mpla_top top} $design]
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set tolerance 0.002

# Read the handed-off netlist, Liberty views and parasitics, and nothing of
# the flow
read_corner_libs $corner $macros $::env(HANDOFF_MODELS)
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Read the constraints with every message kept, since a name that matches
# nothing is only a warning
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [string trim [sta::redirect_string_end]]
if {$failed || $messages ne ""} {
  puts "FAIL $sdc does not read cleanly:"
  puts [expr {$failed ? $error : $messages}]
  exit 1
}
puts "Read $sdc without messages"

# Take the flow's figures from the file's head
set expected {}
set in [open $sdc]
while {[gets $in line] >= 0 && [string match #* $line]} {
  if {[regexp {^#\s+((setup|hold)\S*)\s+(\S+)$} $line -> name - value]} {
    dict set expected $name $value
  }
}
close $in
if {[dict size $expected] != 6} {
  puts "FAIL $sdc holds [dict size $expected] of the 6 slack figures"
  exit 1
}

# Compare the worst slacks with the flow's
set misses 0
puts [format "%-15s %10s %10s" figure flow handoff]
dict for {name value} [slack_figures] {
  set flow [dict get $expected $name]
  set same [expr {$flow eq $value || ($flow ne "none" && $value ne "none" && abs($flow - $value) <= $tolerance)}]
  puts [format "%-15s %10s %10s %s" $name $flow $value [expr {$same ? "" : "MISS"}]]
  if {!$same} {
    incr misses
  }
}
if {$misses} {
  puts "FAIL $sdc: $misses figures differ from the flow's by more than $tolerance ns"
  exit 1
}
puts "PASS $sdc matches the flow's slack within $tolerance ns"
