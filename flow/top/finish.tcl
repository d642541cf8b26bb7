# Top final database

source $::env(PROJECT_ROOT)/flow/top/views.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
read_db $::env(TOP_INPUT_DB)
set block [ord::get_db_block]
set antenna_cell sg13g2_antennanp

# Tie every cell that routing added to the supplies
global_connect
check_supplies {VDD VSS}

# Count the cells, fill and diodes apart
set counts [dict create cells 0 fill 0 diodes 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[is_filler $master]} {
    dict incr counts fill
  } elseif {[$master getName] eq $antenna_cell} {
    dict incr counts diodes
  } else {
    dict incr counts cells
  }
}
puts [format "Final: %d cells of %.0f um2, %d fill cells, %d antenna diodes" \
  [dict get $counts cells] [std_cell_area] [dict get $counts fill] [dict get $counts diodes]]

# Write the database, its DEF and the netlist without fill
write_db $::env(TOP_OUTPUT_DB)
write_def $build/6_final.def
set fill_masters [lsort -unique [lmap inst [$block getInsts] {
  if {![is_filler [$inst getMaster]]} continue
  [$inst getMaster] getName
}]]
write_verilog -remove_cells $fill_masters $build/6_final.v
puts "Wrote $::env(TOP_OUTPUT_DB), $build/6_final.def and 6_final.v"
