include = "signoff/mpla_top.limits.toml"
design = "designs/mpla_top.json"
patience = 4

[files]
synth = "build/mpla_top/1_synth.v"
odb = "build/mpla_top/6_final.odb"
gds = "build/mpla_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/mpla_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/mpla_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "mpla_chan"
lef = "build/mpla_chan/views/mpla_chan.lef"
gds = "build/mpla_chan/6_final.gds"
lib = { slow = "build/mpla_chan/views/mpla_chan_slow.lib", fast = "build/mpla_chan/views/mpla_chan_fast.lib", typical = "build/mpla_chan/views/mpla_chan_typ.lib" }

# Drivers and loads of the board side
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift at 25 MHz: every port gets a fifth of the period on its own clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
