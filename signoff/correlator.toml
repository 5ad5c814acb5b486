# Angaran-CORR correlator on sky130hd: one flat level, top module correlator
include = "signoff/correlator.limits.toml"
design = "designs/correlator.json"
patience = 4

# The build folder, build/correlator for CI and make signoff
[vars]
build = "build/correlator"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/correlator.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/correlator.sdc"]

# Capture runs on the shift clock, with scan_en low and every tree behind clk_core
[[timing.clock]]
name = ["clk_core"]
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# Kit macros, simulated by quiet copies of the kit's behaviour. The layout reads the flow's
# run-time LEF copies, which give every input pin a gate area for the antenna rules.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lef = "$build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

# Registers merged, removed or renumbered by synthesis

[[retimed]]
registers = ["u_fft.stage_pair*.line_*"]
reason = "memory_share merges each feedback line's one-word write ports into wide words, and memory_map numbers the flops by wide word. In stage_pair[0].u_first the netlist's line_re[1][0] is the RTL's line_re[4][0], with the words and their order unchanged"

[[retimed]]
registers = ["u_cross_multiplier.operand_word", "u_cross_multiplier.g_lane[0].first", "u_cross_multiplier.g_lane[1].second",
             "u_cross_multiplier.g_lane[2].real_word", "u_cross_multiplier.g_lane[2].first[0]", "u_cross_multiplier.g_lane[2].second",
             "u_cross_multiplier.g_lane[3].real_word", "u_cross_multiplier.g_lane[3].first", "u_cross_multiplier.g_lane[3].second"]
reason = "opt_merge keeps one flop for each distinct function of next_word: the auto lane's first is operand_word, lanes 1 to 3 share real_word, and their first and second bits come down to next_word[1], its inverse and a bit set after reset"

[[retimed]]
registers = ["u_cross_multiplier.g_lane[0].multiplier_re", "u_cross_multiplier.g_lane[0].second_selected"]
reason = "in the auto lane second equals first and real_word is 1, so opt_merge folds multiplier_re into first_selected and second_selected into multiplier_im"

[[retimed]]
registers = ["u_cross_multiplier.g_lane*.u_product.stage1_rows[0][0]", "u_cross_multiplier.g_lane*.u_product.stage2_rows[0][0]",
             "u_cross_multiplier.g_lane*.u_product.stage2_rows[0][1]", "u_cross_multiplier.g_lane*.u_product.stage2_rows[0][2]",
             "u_phase_rotator.u_*.stage2_rows[0][0]", "u_phase_rotator.u_*.stage2_rows[0][1]", "u_phase_rotator.u_*.stage2_rows[0][2]"]
reason = "carry-save bits below SHIFT whose partner row bits are zero, so they never carry into the kept sum. opt_clean removes them once the adders are gates"

[[retimed]]
registers = ["u_cross_multiplier.g_lane*.u_product.stage1_rows[2][32]", "u_cross_multiplier.g_lane*.u_product.stage2_rows[0][32]"]
reason = "stage1_rows[2][32] loads a constant 1 from the sign-offset row and opt_dff ties it off, which its undefined start value allows. stage2_rows[0][32] is listed with it because its next state follows that start value until the first stage-1 load"

[[retimed]]
registers = ["u_corner_turn.request_address", "u_corner_turn.mirror_address[0]", "u_corner_turn.mirror_address[5]"]
reason = "opt_merge shares identical bits: request_address[4:0] is set_bin, bit 5 is request_pair, bits 7:6 are mirror_address's, and mirror_address[0] is bin[0] again"

[[retimed]]
registers = ["u_fft.stage_pair[1].twiddle.u_twiddle.cosine_booth[5]", "u_fft.stage_pair[1].twiddle.u_twiddle.cosine_booth[23]"]
reason = "in the 16-point block's twiddle table these Booth digit bits always equal bits 2 and 11, so opt_merge shares them"

[[retimed]]
registers = ["u_phase_rotator.sine_address[0]"]
reason = "256 - x and x have the same bit 0, so opt_merge shares it with cosine_address[0]"

[[retimed]]
registers = ["u_sample_fifo.read_pointer", "u_sample_fifo.g_read_gray_sync*.u_sync.data_in"]
reason = "a Gray count's top bit is the binary top bit, so opt_merge shares read_pointer[3] with read_gray[3] (named here after the synchronizers' data_in), and the check then pairs neither word by name"

[[retimed]]
registers = ["u_window.popped_last", "u_window.read_position"]
reason = "opt_merge shares popped_last with popped_valid (line_write_enable), and read_position[4:0] with read_index, which load the same position bits"

[[retimed]]
registers = ["slope_write_generation"]
reason = "u_window.generation, named here after the top-level net. rename -wire names its flops after the window's output port"

# In shift and capture the tester drives and samples every other port on the test clock, like the scan ports
[[timing.port]]
name = ["ahb_*", "irq_done", "dig_data", "dig_valid", "tick", "rst_core_n", "rst_dig_n"]
modes = ["shift", "capture"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["capture"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Clock-domain crossings

# The resets are asynchronous in func only. In shift and capture the tester drives them on the
# test clock, and the reset synchronizers are bypassed.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
to = ["u_core_reset_sync.stage", "u_host_bridge.u_core_reset_sync.stage", "u_sample_fifo.u_core_reset_sync.stage"]
reason = "asynchronous core reset, released by a two-stage reset synchronizer in clk_core and in each peer domain that watches it"

[[crossing]]
scheme = "reset"
from = ["rst_dig_n"]
modes = ["func"]
to = ["u_dig_reset_sync.stage", "u_sample_fifo.u_dig_reset_sync.stage"]
reason = "asynchronous digitizer reset, released by a two-stage reset synchronizer in clk_dig and in the FIFO read side"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
modes = ["func"]
to = ["u_host_bridge.u_fabric_reset_sync.stage"]
reason = "AHB reset, released synchronously to clk_fab, and seen by clk_core through a reset synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit to each two-stage sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.commit_toggle", "u_host_bridge.read_toggle", "u_host_bridge.commit_ack", "u_host_bridge.read_ack", "u_host_bridge.done_toggle"]
reason = "host bridge request, acknowledge and done toggles, two stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.control_enable"]
reason = "CONTROL.ENABLE, a level set by software, two stages"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.shadow_delays", "u_register_file.shadow_slopes", "u_register_file.shadow_length", "u_register_file.bundle_commit", "u_register_file.bundle_clear"]
to = ["u_host_bridge.config_delays", "u_host_bridge.config_slopes", "u_host_bridge.config_length", "u_host_bridge.config_commit", "u_host_bridge.config_clear"]
reason = "commit bundle, held while COMMIT is pending and taken on the synchronized commit toggle through u_bundle_gate"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.read_address"]
to = ["u_host_bridge.core_address", "u_host_bridge.result_read_index"]
reason = "read address, held until the acknowledge returns and taken on the synchronized read toggle"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.read_data"]
to = ["u_host_bridge.core_read_data"]
reason = "read reply, held by the core until the next request and taken on the synchronized read acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entry"]
reason = "FIFO words, written a clk_dig cycle before the Gray pointer shows them and popped only when the synchronized pointer does"

# Unread inputs

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are taken alike and IDLE and BUSY alike, so only HTRANS[1] is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field is wider than 16 bits, and unlisted bits ignore writes"
