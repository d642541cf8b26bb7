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
