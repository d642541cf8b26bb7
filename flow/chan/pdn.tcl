# Channel partition power grid

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl
source $::env(PROJECT_ROOT)/flow/common/grid.tcl
source $::env(PROJECT_ROOT)/flow/chan/settings.tcl
set_thread_count $::env(NUM_CORES)
set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Join cell and bank supplies, the bank's periphery and array alike
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run the cell rails into TopMetal1 straps, which are the partition's pins
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_offset - $core_x}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Cross each bank's Metal4 supply pins with Metal5 straps. The periphery
# pins (VDD!) reach only 47 um up from the bank's south edge, so the pitch
# puts three pairs across them.
define_pdn_grid -name banks -macro -cells $macros -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers [list Metal5 $strap_layer]

pdngen
write_db $build/2_pdn.odb
