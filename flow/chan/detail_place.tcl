# Channel partition detailed placement

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/design.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/chan/settings.tcl
set_thread_count $::env(NUM_CORES)
set build $::env(BUILD_DIR)
load_stage $build/3_gpl.odb $macros $::env(SDC_FILE)
source $::env(PROJECT_ROOT)/flow/common/routing.tcl

# Legalize, then improve wire length and pin access by mirroring
detailed_placement
optimize_mirroring
check_placement -verbose

# Let one tie cell serve up to eight tied register and logic pins that lie
# within the reach of the group's first pin, after legalizing, so that the
# freed cells leave gaps and no cell moves. The banks' ties are shared at
# the floorplan already.
set block [ord::get_db_block]
set tie_reach [expr {round($tie_share_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set freed 0
foreach master {sg13g2_tiehi sg13g2_tielo} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set loads [lmap term [[$iterm getNet] getITerms] { if {$term eq $iterm} continue; set term }]
      if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      lappend pins [list $x $y [lindex $loads 0] [$iterm getNet]]
    }
  }
  set pins [lsort -integer -index 0 $pins]
  while {[llength $pins]} {
    lassign [lindex $pins 0] first_x first_y - shared
    set members 0
    set rest {}
    foreach pin $pins {
      lassign $pin x y load net
      if {$members == 8 || abs($x - $first_x) > $tie_reach || abs($y - $first_y) > $tie_reach} {
        lappend rest $pin
        continue
      }
      incr members
      if {$net eq $shared} continue
      $load disconnect
      $load connect $shared
      foreach term [$net getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $net
      incr freed
    }
    set pins $rest
  }
}
puts "Ties: $freed tie cells freed by sharing"

estimate_parasitics -placement

# Report the slow corner for the logic's owners
file mkdir $build/reports
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $build/reports/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $build/reports/3_place_hold.rpt
report_tns -max > $build/reports/3_place_summary.rpt
report_worst_slack -max >> $build/reports/3_place_summary.rpt
report_worst_slack -min >> $build/reports/3_place_summary.rpt

# Check the supplies on the legal placement
global_connect
check_supplies {VDD VSS}

write_db $build/3_place.odb
