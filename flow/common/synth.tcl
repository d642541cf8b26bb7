# Synthesis with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate, then keep every module as its own level
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

techmap -map $::env(LATCH_MAP_FILE)

# Gate the clock of each register group that shares an enable
clockgate -pos \$__MPLA_ICG E:C:GC -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Open every inferred gate in test mode, so that scan shift reaches its
# registers. The test port is carried down to each module that holds a gate.
# Split the listings on lines, since parameterized module names hold
# backslashes that a Tcl list would take as escapes.
set gated [split [string trim [tee -q -s result.string select -list-mod t:\$__MPLA_ICG %m]] "\n"]
set needed [lsort -unique [concat $::env(DESIGN_NAME) $gated]]
set parents $gated
while {[llength $parents]} {
  set found {}
  foreach module $parents {
    foreach user [split [string trim [tee -q -s result.string select -list-mod t:$module %m]] "\n"] {
      if {$user ni $needed} {
        lappend needed $user
        lappend found $user
      }
    }
  }
  set parents $found
}
set test_port $::env(CLOCK_GATE_TEST_PORT)
add -global_input $test_port 1 {*}[lmap module $needed { string cat "=$module" }]
foreach module $gated {
  yosys cd $module
  foreach gate [split [string trim [tee -q -s result.string select -list t:\$__MPLA_ICG]] "\n"] {
    connect -port [lindex [split $gate /] end] TE $test_port
  }
  yosys cd
}
techmap -map $::env(PROJECT_ROOT)/flow/common/clock_gate_map.v
techmap
opt -purge

# Map registers and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants with one cell each, split beside the loads after floorplan
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
