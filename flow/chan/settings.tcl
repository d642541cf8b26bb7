# Channel partition settings

set design mpla_chan
set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist}

# Floorplan
set utilization 0.56
set core_margin_x 4.80
set core_margin_y 3.78
set bank_pattern {lanes\\?\[([0-3])}
set bank_gap 10.0
set bank_halo 10.0
set bank_orient R0
set row_min_width 20.0

# Pins, by the side that faces their logic at the top. Status and chain 0
# belong to the channel controller's domain, which sits west of the partition.
set west_pins {smp_data* smp_mark ch_clk ch_rst_n run clear idle busy sts_* scan_in[0] scan_out[0]}
set east_pins {core_clk core_rst_n rd_* cfg_* scan_en test_mode scan_in[1] scan_out[1]}
set pin_layers {Metal3 Metal5}

# Routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
