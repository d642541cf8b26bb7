# Top views

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl
source $::env(PROJECT_ROOT)/flow/common/grid.tcl
source $::env(PROJECT_ROOT)/flow/top/settings.tcl
set_thread_count $::env(NUM_CORES)
set build $::env(TOP_BUILD)

# Read the partition's timing views beside the kit's
proc read_top_libs {} {
  read_kit_libs $::macros
  read_liberty -corner slow $::env(CHAN_SLOW_LIB)
  read_liberty -corner fast $::env(CHAN_FAST_LIB)
}

# Read the previous stage
proc load_top_stage {odb} {
  read_db $odb
  read_top_libs
  read_sdc $::env(TOP_SDC)
  set_kit_rc
}
