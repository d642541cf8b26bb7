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

# Scan, stitched at layout
[[inserted]]
hold = { scan_en = 0, "mpla_chan/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains and the partitions' scan inputs are wired by the flow after synthesis and matter only in shift"

[[inserted]]
hold = { test_mode = 0 }
stage = "synthesis"
reason = "synthesis opens every inferred clock gate when test_mode is high, which the RTL's enables do not"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits 1:0 are ignored, as the interface specifies"

# Clock-domain crossings of the top
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.command_q", "u_apb_regs.count_q", "u_apb_regs.sequence_q", "u_ctrl*.status_q", "u_bridge.request_toggle_q", "u_bridge.answer_toggle_q", "u_bridge.u_core_link.flag_q", "u_bridge.u_core_link.ack_q", "u_bridge.u_pclk_link.flag_q", "u_bridge.u_pclk_link.ack_q", "u_pattern_fifo.write_gray_q", "u_pattern_fifo.write_bin_q[4]", "u_pattern_fifo.read_gray_q", "u_pattern_fifo.read_bin_q[4]", "u_pattern_fifo.u_write_link.flag_q", "u_pattern_fifo.u_write_link.ack_q", "u_pattern_fifo.u_read_link.flag_q", "u_pattern_fifo.u_read_link.ack_q"]
reason = "commands, status, handshake toggles, reset link flags and Gray pointers (whose top bit synthesis shares with the binary count) each pass an mpla_sync chain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_ctrl*.u_reset_sync.sync_q", "u_pclk_reset.sync_q"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.sync_q"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_pattern_fifo.storage_q"]
to = ["u_predictor.current_q", "u_predictor.next_q"]
reason = "pattern FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.payload_q", "u_bridge.answer_data_q", "u_bridge.answer_error_q"]
reason = "register bridge request and answer, which have no reset and are held until the toggle that announces them has passed a synchronizer"

[[crossing]]
scheme = "static"
from = ["u_apb_regs.step_q", "u_apb_regs.offset_q"]
to = ["u_chan*.cfg_step", "u_chan*.cfg_offset"]
reason = "timebase settings, written only while their channel is stopped and in reset, and read after its release"

# Scan ports in functional mode: a fifth of the chain clock's period
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in[4]", "scan_out[4]"]
modes = ["func"]
input_ns = [0.0, 1.739]
output_ns = [0.0, 1.739]

[[timing.port]]
name = ["scan_in[5]", "scan_out[5]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
