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
  lappend macro_libs $build_dir/views/${master}_TT_1p8V_25C.lib
}
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
# Hold is repaired at the typical corner too: the first full pass missed it there at 19 endpoints
# that ss and ff passed, since the clock and data paths scale apart.
set corners {slow typical fast}
set corner_lib(slow) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(typical) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_lib(fast) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rc(slow) [list $rc_rules_dir/rules.openrcx.sky130A.max.calibre 2]
set corner_rc(typical) [list $rc_rules_dir/rules.openrcx.sky130A.nom.calibre 1]
set corner_rc(fast) [list $rc_rules_dir/rules.openrcx.sky130A.min.calibre 1]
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
set target_utilization 0.46
set aspect_ratio 1.5
# Cells grow from synthesis to the routed block by scan flops, buffers, hold and slew repair and
# diodes: by 46.8% in the rebuild of 080550f (468,690 um2 synthesized, 688,009 um2 after repair on
# the global routes), so the outline is sized for 47%.
set growth_allowance 0.47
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

# Clock trees
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 20
set clock_cluster_diameter 60
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 150
# Long tree wires get buffers along them. Without, upper-level nets of 0.3 to 0.5 pF read 0.5 to
# 0.7 ns of slew at ss, and the slew buffers at their sinks set port registers 0.8 ns apart.
set clock_buffer_distance [expr {[info exists ::env(CLOCK_BUFFER_DISTANCE)] ? $::env(CLOCK_BUFFER_DISTANCE) : 100}]
set clock_ports {clk_core clk_dig clk_fab}
set clock_muxes {u_clk_dig_mux/u_cell u_clk_fab_mux/u_cell}
set clock_mux_functional_pin A0
set clock_mux_test_pin A1
# One nanosecond off the mean latency weighs as much as this many microns of clock wire.
set sram_clock_offset_weight 2000.0
# Setup keeps a margin for the routed wires, and hold one for extracted against estimated wires.
set cts_setup_margin 0.2
# Sign-off allows 150 ps at typical on every clock pin, about 0.3 ns at the slow corner.
set clock_slew_limit 0.25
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
