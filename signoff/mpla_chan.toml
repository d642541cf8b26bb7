include = "signoff/mpla_chan.limits.toml"
design = "designs/mpla_chan.json"

[files]
synth = "build/mpla_chan/1_synth.v"
odb = "build/mpla_chan/6_final.odb"
gds = "build/mpla_chan/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/chan/mpla_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/chan/mpla_chan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Port budgets of the partition, derived from the top's clock tree plan in
# the partition's SDC
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["smp_data*", "smp_mark"]
input_ns = [-3.8, 1.4]

[[timing.port]]
name = ["ch_rst_n", "run", "clear", "scan_in[0]"]
input_ns = [-0.2, 3.5]

[[timing.port]]
name = ["idle", "busy", "sts_sat", "sts_locked", "scan_out[0]"]
output_ns = [-0.2, 3.5]

[[timing.port]]
name = ["core_rst_n", "rd_cmd_valid", "rd_cmd_phase*", "rd_cmd_all", "rd_rec_ready", "scan_in[1]"]
input_ns = [-0.2, 3.5]

[[timing.port]]
name = ["rd_up", "rd_cmd_done", "rd_cmd_refused", "rd_rec_valid", "rd_rec_sum*", "rd_rec_count*", "rd_rec_bin*", "rd_rec_phase*", "rd_rec_last", "scan_out[1]"]
output_ns = [-0.2, 3.5]
