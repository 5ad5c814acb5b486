# Worst register-to-register path of the quick synthesis, ideal clock at 80 MHz
# The netlist comes from abc without buffering, so fanout is repaired first as
# the flow would; no wires are estimated.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog fft_netlist.v
link_design fft

create_clock -name clk_core -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_input_delay 2.0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock clk_core [all_outputs]
set_load 0.02 [all_outputs]
set_max_fanout 10 [current_design]

repair_design -buffer_gain 4
report_checks -path_delay max -from [all_registers] -to [all_registers] -format full -digits 2
report_design_area
