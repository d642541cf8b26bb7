# Channel partition pins

# Keep the pins beside the strip, below the banks' halo, on their own side
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_bottom [lindex [lsort -integer [lmap bank [find_macros $macros] { [$bank getBBox] yMin }]] 0]
set strip_top [expr {double($bank_bottom) / $dbu - $bank_halo - 1.0}]
set strip_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu + 1.0}]
set west [find_ports $west_pins]
set east [find_ports $east_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set sides [expr {($bterm in $west) + ($bterm in $east)}]
  if {$sides != 1} {
    error "port [$bterm getName] is on $sides sides"
  }
}
set_io_pin_constraint -pin_names [lmap bterm $west { $bterm getName }] \
  -region left:$strip_bottom-$strip_top
set_io_pin_constraint -pin_names [lmap bterm $east { $bterm getName }] \
  -region right:$strip_bottom-$strip_top
place_pins -hor_layers $pin_layers -ver_layers Metal2
