# Angaran-CORR correlator, sky130hd: modes func, shift and capture
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift capture}} {
  error "correlator.sdc: unknown mode '$mode'"
}

# Clocks
# In shift and capture the test clock enters on clk_core and reaches the clk_dig and clk_fab trees
# through their muxes, so every register is on the one clock.
if {$mode eq "func"} {
  create_clock -name clk_core -period 12.5 [get_ports clk_core]
  create_clock -name clk_dig -period 62.5 [get_ports clk_dig]
  create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
} else {
  create_clock -name clk_core -period 50.0 [get_ports clk_core]
}
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Both controls are static in each mode. Shift holds scan_en and test_mode high together, and
# capture holds test_mode high with scan_en low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # The timer's clock network ignores the case analysis on the mux selects, so the test clock input
  # of each clock mux is cut as well; otherwise every register behind a mux shows two clocks.
  set_disable_timing -from A1 -to X [get_cells {u_clk_dig_mux/u_cell u_clk_fab_mux/u_cell}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical-only, so the macros carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_*]

# Electrical limits
set_max_transition 0.75 [current_design]

# Boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

set core_inputs [get_ports tick]
set digitizer_inputs [get_ports {dig_data[*] dig_valid[*]}]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq_done}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set reset_inputs [get_ports {rst_core_n rst_dig_n}]

if {$mode eq "func"} {
  # clk_core: timing unit tick and scan ports
  set core [at_mean_arrival clk_core]
  set_input_delay {*}$core -max 5.6 $core_inputs
  set_input_delay {*}$core -min 0.0 $core_inputs
  set_input_delay {*}$core -max 2.5 $scan_inputs
  set_input_delay {*}$core -min 0.0 $scan_inputs
  set_output_delay {*}$core -max 2.5 $scan_outputs
  set_output_delay {*}$core -min 0.0 $scan_outputs

  # clk_dig: digitizer samples
  set digitizer [at_mean_arrival clk_dig]
  set_input_delay {*}$digitizer -max 25.0 $digitizer_inputs
  set_input_delay {*}$digitizer -min 0.0 $digitizer_inputs

  # clk_fab: AHB-Lite and the done interrupt; ahb_hresetn is released synchronously to clk_fab
  set fabric [at_mean_arrival clk_fab]
  set_input_delay {*}$fabric -max 10.0 $ahb_inputs
  set_input_delay {*}$fabric -min 0.0 $ahb_inputs
  set_output_delay {*}$fabric -max 9.0 $ahb_outputs
  set_output_delay {*}$fabric -min 0.0 $ahb_outputs

  # Asynchronous resets
  # rst_core_n is asynchronous and reaches only reset synchronizers, so its wire is bounded by one core period.
  set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_core_n]
  # rst_core_n has no hold relation to any clock, since its synchronizers resolve the release.
  set_false_path -hold -from [get_ports rst_core_n]
  # rst_dig_n is asynchronous and reaches only reset synchronizers, so its wire is bounded by one core period.
  set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_dig_n]
  # rst_dig_n has no hold relation to any clock, since its synchronizers resolve the release.
  set_false_path -hold -from [get_ports rst_dig_n]

  # Clock-domain crossings, each bounded by the faster clock's period
  # Sample FIFO words and the Gray write pointer reach the core synchronizers within one core period.
  set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_dig] -to [get_clocks clk_core]
  # The core synchronizers resolve digitizer data, so these paths have no hold relation.
  set_false_path -hold -from [get_clocks clk_dig] -to [get_clocks clk_core]
  # The Gray read pointer and the core reset view reach the digitizer synchronizers within one core period.
  set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dig]
  # The digitizer synchronizers resolve core data, so these paths have no hold relation.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dig]
  # Host requests, configuration words and the fabric reset reach the core within one core period.
  set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
  # ahb_hresetn reaches the core's reset synchronizer straight from its port. Its path starts after the
  # fabric's own 10 ns budget and the clk_fab tree, so it gets one core period beyond that budget.
  set_max_delay 22.5 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk_core]
  # The core synchronizers resolve fabric data, so these paths have no hold relation.
  set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
  # Readout words, acknowledgements and done reach the fabric within one core period.
  set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
  # The fabric synchronizers resolve core data, so these paths have no hold relation.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
} else {
  # In shift and capture the tester drives and samples every port on the test clock at 20% of its period.
  # The former crossings are then paths of one clock between the three trees, timed for setup and hold.
  set tester [at_mean_arrival clk_core]
  set shift_inputs [concat $core_inputs $digitizer_inputs $ahb_inputs $scan_inputs $reset_inputs]
  set shift_outputs [concat $ahb_outputs $scan_outputs]
  set_input_delay {*}$tester -max 10.0 $shift_inputs
  set_input_delay {*}$tester -min 0.0 $shift_inputs
  set_output_delay {*}$tester -max 10.0 $shift_outputs
  set_output_delay {*}$tester -min 0.0 $shift_outputs
}
