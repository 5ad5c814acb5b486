# Angaran-CORR correlator on sky130hd: one flat level, top module correlator
include = "signoff/correlator.limits.toml"
design = "designs/correlator.json"
patience = 4

[files]
synth = "build/correlator/1_synth.v"
odb = "build/correlator/6_final.odb"
gds = "build/correlator/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/correlator.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator.sdc"]

# Kit macros, simulated by quiet copies of the kit's behaviour
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

# In shift the tester drives and samples every other port on the test clock, like the scan ports
[[timing.port]]
name = ["ahb_*", "irq_done", "dig_data", "dig_valid", "tick", "rst_core_n", "rst_dig_n"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
