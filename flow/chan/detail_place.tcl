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
