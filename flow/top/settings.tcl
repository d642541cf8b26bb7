# Top settings

set design mpla_top
set partition mpla_chan
set partition_pattern {^u_chan([0-3])$}
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set coefficient_memory RM_IHPSG13_1P_512x32_c2_bm_bist

# Floorplan
set utilization 0.56
set core_margin_x 4.80
set core_margin_y 3.78
set channel_max 25.0
set strip_min 20.0
set partition_halo 2.88
set sram_halo 10.0
set sram_gap 7.56
set sram_turned R270
set sram_upright {R0 MX}

# Turn the memories so that their pins face west onto the solver. Upright
# they fit the region, but their pins then face north and south, and global
# routing overflowed at both pin faces. A trial run may still ask for auto
# (turned only where the region is narrower than they lie) or upright.
set sram_orientation turned
if {[info exists ::env(TOP_SRAM_ORIENTATION)]} {
  set sram_orientation $::env(TOP_SRAM_ORIENTATION)
}

# Pins, by the stretch of the edge that faces their logic
set west_pins {data* mark clk}
set south_east_pins {apb_* pclk presetn}
set north_east_pins {res_* core_clk core_rst_n scan_* test_mode}
set east_stretch 360.0
set pin_layers {Metal3 Metal5}

# Placement
set placement_density 0.70
set setup_margin 0.50

# Clock tree. The core_clk plan keeps the top's registers within the
# specification's insertion and skew limits with 0.05 ns in hand at the
# slow corner. It also allows for the change from the placement estimate to
# the routed, extracted tree. With the partitions' pins on buffers of their
# own, flat timing found the partitions' registers no later than estimated,
# and the top's latest registers 0.10 ns later and earliest 0.03 ns earlier.
set clock_insertion_limit 2.7
set clock_skew_limit 0.5
set clock_plan_margin 0.05
set clock_route_growth_partition 0.0
set clock_route_growth_late 0.10
set clock_route_growth_early 0.03
# The ECO stage draws the window again from the extracted wires and keeps
# 0.03 ns at each bound for the routing of its own edits. Flat timing
# clocked the partitions' registers 0.066 to 0.078 ns later than their
# pins' arrival plus the views' latency, since the views' latency ignores
# the slew at the pin, so the stage counts them 0.07 ns later.
set clock_correct_margin 0.03
set clock_correct_partition_offset 0.07

# Routing
set signal_layers Metal2-TopMetal1
set route_setup_margin 0.0
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
