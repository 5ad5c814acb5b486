# Angaran-CORR correlator, sky130 implementation: the specification's limits.
# The outline joins these at RTL freeze.
kind = "block"
kit = "sky130hd"
cells = 76000                  # twice the planned 38,000 placed cells: a ceiling, not the plan

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # the grid uses met4 and met5

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks, by mode. In shift mode the test clock enters on clk_core and reaches every domain.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_dig"]
modes = ["func"]
period_ns = 62.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.375]

# Port budgets, by interface and mode
[[timing.port]]
name = ["dig_data", "dig_valid"]
modes = ["func"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["irq_done"]
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["tick"]
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Every port: the neighbouring block's driver and load
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Sustained throughput: core cycles per completed bin set in the workload run
[[goal]]
figure = "bench_cycles_per_bin_set"
max = 5.0

# Outline, fixed at RTL freeze from 46% utilization: die 3,064.08 x 2,042.72 um (1.5:1)
[[goal]]
figure = "die_area_um2"
max = 6259100.0
