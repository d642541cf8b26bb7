# IHP SG13G2 views

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the layout views once, ahead of the first netlist
proc read_kit_lefs {macros} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::sram_dir/lef/$macro.lef
  }
}

# Time setup at the slow corner and hold at the fast one
proc read_kit_libs {macros} {
  define_corners slow fast
  read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $macros {
    read_liberty -corner slow $::sram_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::sram_dir/lib/${macro}_fast_1p32V_m55C.lib
  }
}

# Set wire parasitics and the cells that the repair tools must leave alone
proc set_kit_rc {} {
  source $::platform_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
}

# Extraction rules, nominal; the corners scale the wire capacitance
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
