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

# Tied pins within this reach of each other share a tie cell
set tie_share_reach 20.0

# Clock tree. The trunk crosses the 2.8 mm strip from the west pin, so it is
# repeated every 300 um with large buffers: at 100 um the ch_clk tree took
# 3.3 ns against the 2.7 ns budget. The clock gates and banks form the
# tree builder's macro tree, clustered here within 300 um, since by default
# one of its leaves spanned 1.4 mm.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_macro_cluster_size 8
set cts_macro_cluster_diameter 300
set cts_buffer_distance 300
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_buffer sg13g2_buf_8

# Bank clocks, hung on the built tree where they arrive nearest the
# registers' mean at the slow corner
set bank_clock ch_clk
set bank_clock_pins {A_CLK B_CLK}
set bank_clock_buffer sg13g2_buf_8
set bank_clock_reach 250.0

# Leaf nets that reach a register farther than the limit are split into
# groups no wider than the span
set leaf_limit 600.0
set leaf_span 200.0

# Clock gate enables longer than this are driven from a buffer
set enable_reach 200.0
set enable_buffer sg13g2_buf_4

# Timing repair. Hold keeps 0.05 ns in hand, and 0.1 ns at the banks: the
# extracted wires left the banks' write data up to 0.09 ns short at the slow
# corner after a repair to 0.05. The banks' clock pins take the extra margin
# as hold uncertainty, 0.05 ns above the specification's, during the repair.
set setup_margin 0.05
set hold_margin 0.05
set bank_hold_uncertainty 0.10

# Routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
