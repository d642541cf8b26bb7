# Channel partition global placement

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/chan/settings.tcl
set_thread_count $::env(NUM_CORES)
set build $::env(BUILD_DIR)
load_stage $build/2_pdn.odb $macros $::env(SDC_FILE)
source $::env(PROJECT_ROOT)/flow/common/routing.tcl
check_macros $macros

# Place the cells once, stitch the scan chains by that placement, then place
# the pins by the logic they face, within the sides that the floorplan gave them
set density 0.75
global_placement -skip_io -density $density
if {$::env(SCAN)} {
  source $::env(PROJECT_ROOT)/flow/chan/scan.tcl
}
place_pins -hor_layers $pin_layers -ver_layers Metal2

# Give each switching port its own buffer at the pin
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Place for timing and routability at the real clocks
global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then the setup and recovery paths
# that the buffer trees lengthened, and tie the new cells to the supplies
repair_design
repair_timing -setup
global_connect

# Report the slow corner
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end

# Hold the placed design to its constraints
check_constraints
check_crossings {ch_clk core_clk}
write_db $build/3_gpl.odb

# Legalize a copy in memory, since the rails reach a cell only on its row,
# and check that every supply pin reaches the grid
detailed_placement
check_supplies {VDD VSS}
