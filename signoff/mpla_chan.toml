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

# Bench of the partition alone, at its own pins
[[extra_bench]]
top = "mpla_chan_tb"
files = [
  "rtl/lib/mpla_clock_gate.v",
  "rtl/lib/mpla_reset_sync.v",
  "rtl/lib/mpla_sram_2p_1024x32.v",
  "rtl/lib/mpla_sync.v",
  "rtl/chan/mpla_chan.v",
  "rtl/chan/mpla_chan_control.v",
  "rtl/chan/mpla_chan_lane.v",
  "rtl/chan/mpla_chan_reader.v",
  "rtl/chan/mpla_chan_timebase.v",
  "tb/mpla_chan_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=basic", "+test=saturate", "+test=resets", "+test=races"]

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

# Test logic that the RTL does not hold
[[inserted]]
hold = { test_mode = 0 }
stage = "synthesis"
reason = "synthesis gates the clock of each register group that shares an enable, and test_mode opens every gate"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers replace the registers at the floorplan, and the chains are stitched after global placement"

# Readout crossing between ch_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.ch_link", "u_control.refused_toggle", "u_control.taken_toggle", "u_control.write_pointer", "u_control.write_count[4]", "u_reader.command_toggle", "u_reader.read_pointer", "u_reader.release_delay[3]"]
reason = "on the receiving clock, link flags pass two stages, the command toggle three, the answer toggles and the Gray pointers four, so that a toggle or pointer cleared by its own side's reset arrives after the link has fallen; write_count[4] is the Gray pointer's top bit, merged by synthesis with the binary count's"

[[crossing]]
scheme = "qualified"
from = ["u_control.fifo_words"]
to = ["u_reader.rd_rec_sum", "u_reader.rd_rec_count", "u_reader.rd_rec_bin", "u_reader.rd_rec_phase", "u_reader.rd_rec_last"]
reason = "a FIFO word is read only after the Gray write pointer that follows it has passed u_reader.u_write_pointer_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reader.command_phase", "u_reader.command_all"]
to = ["u_control.issue_phase", "u_control.final_phase"]
reason = "the command fields have no reset, are held with the command toggle and are taken only after the toggle has passed u_control.u_command_sync"

# Timebase settings
[[crossing]]
scheme = "static"
from = ["cfg_step", "cfg_offset"]
reason = "the register block writes them only while the channel is stopped and held in reset, and the partition reads them only after reset is released"
