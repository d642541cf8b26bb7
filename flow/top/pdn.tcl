# Top power grid

source $::env(PROJECT_ROOT)/flow/top/views.tcl
read_db $::env(TOP_INPUT_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Join cell, memory and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run the cell rails into TopMetal1 straps over the full height, on the
# partitions' pitch and offset, so that they continue the partitions' own
# straps across the channels. They are the top's supply pins.
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_offset - $core_x}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# A turned memory has its Metal4 supply pins running east to west, under
# the TopMetal1 straps, so these join them through Metal5 directly.
define_pdn_grid -name memories_turned -macro -cells $macros -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE
add_pdn_connect -grid memories_turned -layers [list Metal4 $strap_layer]

# An upright memory has them north to south, crossed by Metal5 straps. The
# periphery pins (VDD!) reach 39 um from the pin edge, so the pitch puts
# two pairs across them.
define_pdn_grid -name memories_upright -macro -cells $macros -orient {R0 R180 MX MY} \
  -voltage_domains CORE
add_pdn_stripe -grid memories_upright -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid memories_upright -layers {Metal4 Metal5}
add_pdn_connect -grid memories_upright -layers [list Metal5 $strap_layer]

pdngen

# Draw each TopMetal1 strap over the full height. pdngen stops the top's
# straps short of a partition, while the partition's own straps lie on the
# same tracks, so this joins the two into one continuous set.
set layer [[ord::get_db_tech] findLayer $strap_layer]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      dict set columns [$wire xMin] [$wire xMax]
    }
  }
  set swire [lindex [$net getSWires] 0]
  dict for {x1 x2} $columns {
    odb::dbSBox_create $swire $layer $x1 [$die yMin] $x2 [$die yMax] STRIPE
  }
  puts "$name: [dict size $columns] straps over the full height"
}

write_db $::env(TOP_OUTPUT_DB)
