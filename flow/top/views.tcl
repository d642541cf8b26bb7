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

# Return the cells of channel n that belong in the strip: its controller,
# found through the clock gate that drives the partition's clock pin, and
# the buffers of the channel's ports
proc channel_cells {partition_inst n} {
  set block [ord::get_db_block]
  set driver [[[$partition_inst findITerm ch_clk] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$partition_inst getName]/ch_clk has no driver"
  }
  set prefix [lindex [split [[$driver getInst] getName] /] 0]
  set members {}
  foreach cell [$block getInsts] {
    if {[string match $prefix/* [$cell getName]]} {
      lappend members $cell
    }
  }
  foreach bterm [find_ports [lmap suffix $::west_pins { string cat ch${n}_ $suffix }]] {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE"} {
        lappend members [$iterm getInst]
      }
    }
  }
  return [list $prefix $members]
}
