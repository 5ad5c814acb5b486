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

# The SRAM address and mask pins carry a 0.04 ns transition limit that no sky130hd cell meets at
# ss (buf_16 gives 41 to 53 ps). They are held to the SDC's limit, which a buffer beside the pin meets.
[[timing.macro_pin]]
name = ["*/u_macro/addr0", "*/u_macro/addr1", "*/u_macro/wmask0"]
reason = "the macro Liberty's 0.04 ns limit is below every kit driver at ss; held to the SDC's 0.75 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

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
