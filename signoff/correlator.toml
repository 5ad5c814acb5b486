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
