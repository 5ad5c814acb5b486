# Correlator block settings, by stage

set block_name correlator
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set threads $::env(FLOW_THREADS)

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_lefs {}
set macro_libs {}
foreach master $sram_masters {
  lappend macro_lefs $build_dir/views/$master.lef
  lappend macro_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
# Hold is repaired at the typical corner too: the first full pass missed it there at 19 endpoints
# that ss and ff passed, since the clock and data paths scale apart.
set corners {slow typical fast}
set corner_lib(slow) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(typical) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_lib(fast) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
# Two neighbours at every corner: with one at typical, the estimate read 0.7 of the extracted
# capacitance there, against 0.85 to 0.93 at ss with two.
set corner_rc(slow) [list $rc_rules_dir/rules.openrcx.sky130A.max.calibre 2]
set corner_rc(typical) [list $rc_rules_dir/rules.openrcx.sky130A.nom.calibre 2]
set corner_rc(fast) [list $rc_rules_dir/rules.openrcx.sky130A.min.calibre 2]
# Resistance of one cut in ohms, from the PDK's nominal technology LEF, as sign-off takes it. The
# platform's LEF gives via3 and via4 a ninth and a sixty-fifth of it, and extracted hold then read
# up to 8 ps off sign-off's.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set sdc_file constraints/correlator.sdc
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
}
set tie_master sky130_fd_sc_hd__conb_1
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set site unithd

# Floorplan
# The outline is fixed at RTL freeze: 46% routed utilization, 1.5:1, from the first full pass
# (derivation in the implementation document). Hold, slew and ECO cells never move it.
set die_width 3064.08
set die_height 2042.72
set target_utilization 0.46
set aspect_ratio 1.5
set die_margin 10.0
set keepout_fraction 0.25
set keepout_layers {li1 met1 met2 met3}
set macro_edge_channel 50.0
set macro_channel 60.0
# SRAM top edges sit this far above a multiple of the grid, which routed clean on sky130hd.
set sram_top_grid 6.9
set sram_top_offset 0.8
set delay_line_pattern {u_delay_line(\d+)/}
set corner_turn_pattern {u_corner_turn_bank(\d+)/}
set accumulator_pattern {u_accumulator_bank(\d+)/}
set signal_top_layer met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Pins by side, as patterns of port names
set pins_west_low {dig_data* dig_valid* clk_dig rst_dig_n}
set digitizer_pin_reach 60.0
set pins_west_middle {clk_core rst_core_n}
set pins_north {ahb_* clk_fab irq_done tick}
set pins_east {test_mode scan_en scan_in* scan_out*}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# Placement
set place_density 0.5
# The tree and the routed wires take about this much setup slack, so setup is repaired
# with it in hand while moves are still cheap.
set setup_repair_margin 0.6
set port_buffer sky130_fd_sc_hd__buf_4
set scan_enable_port scan_en
set scan_chain_count 8
set scan_strip_height 40.0
set test_mode_port test_mode
set fanout_threshold 200
set fanout_buffer sky130_fd_sc_hd__buf_4
set fanout_bin 100.0
set slew_limit 0.75
set stray_slew_bin 120.0
# SRAM address and mask pins take a buffer and two inverters beside the pin. The macro allows
# 0.04 ns there, measured from 10 to 90%, and the timer reads a cell's 20 to 80% edge as 4/3 of
# it at the pin. No single cell then comes near at ss (buf_12 61 ps), and a clkinv_16 fed by a
# sharp edge gives about 38 ps with a 2 fF wire.
set sram_pin_pattern {^(addr0|addr1|wmask0)\[}
set sram_pin_stages {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16}

# Clock trees
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 20
set clock_cluster_diameter 60
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 150
# Tree wires run on met3 and met4, about 0.23 ohm and 0.2 fF per um at ss, so a clkbuf_16 drives
# 800 um with little slew. Buffers every 100 um took clk_core to 8.2 ns of insertion delay at ss in
# the rebuild of 51dcd55; every 800 um it is 4.8 ns at the tree stage, and clkbuf_4 is left out.
set clock_buffer_distance [expr {[info exists ::env(CLOCK_BUFFER_DISTANCE)] ? $::env(CLOCK_BUFFER_DISTANCE) : 800}]
set clock_ports {clk_core clk_dig clk_fab}
set clock_muxes {u_clk_dig_mux/u_cell u_clk_fab_mux/u_cell}
set clock_mux_functional_pin A0
set clock_mux_test_pin A1
# One nanosecond off the mean latency weighs as much as this many microns of clock wire.
set sram_clock_offset_weight 2000.0
# An SRAM clock pin ends up behind a slew buffer of its own, which put the macros 0.7 ns after the
# registers' mean at ss, so it takes a leaf ahead of the mean within a short reach. Without the
# reach, the lead pulled pins onto leaves 1.5 mm away, whose slew then rose past 1 ns.
set sram_clock_lead 0.4
set sram_clock_reach 400.0
# Port registers further than this from the mean latency at ss are moved in the tree
set port_tap_tolerance 0.15
set port_tap_offset_weight 5000.0
# A register moved to a leaf further away than this left that leaf's slew buffer with a 1.27 ns input
set port_tap_reach 300.0
# Clock gates with at most this many registers move to them when they clock port registers
set port_gate_max_sinks 32
# Setup keeps a margin for the routed wires, and hold one for extracted against estimated wires.
set cts_setup_margin 0.2
# Sign-off allows 150 ps at typical on every clock pin, about 0.3 ns at the slow corner.
set clock_slew_limit 0.25
# Tree nets above the leaves are held to this slew at ss, well inside the 0.75 ns limit
set clock_net_slew_limit 0.5
set clock_gate_master sky130_fd_sc_hd__sdlclkp_2
set clock_gate_strong_master sky130_fd_sc_hd__sdlclkp_4
set clock_gate_slew_limit 0.4
set clock_slew_buffer sky130_fd_sc_hd__clkbuf_8
set clock_slew_bin 80.0
set hold_margin 0.1

# Routing
set grt_setup_margin 0.1
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set antenna_iterations 5
# Detailed routing starts only from global routes whose timing is this close to met.
set route_setup_floor -0.2
set route_hold_floor -0.1
set route_iterations 40
set route_congestion_iterations 30
set gcell_size 6.9
# The global router leaves about 30 gcells of overflow over u_delay_line0, where clock nets of the
# sample FIFO cross from the bottom channel; the detailed router is left to take them around.
set route_overflow_allowed 50
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Hold ECO on the detailed routes
# Antenna repair and fill after the ECO took 30 ps of hold on the trial, so the margin covers that.
set eco_hold_margin 0.06
set eco_setup_margin 0.1
set eco_delay_cells {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}
set eco_rounds 2
# Port registers earlier than this at ss get a clock delay cell
set eco_port_early 0.3
set eco_clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
