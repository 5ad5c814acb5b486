# Correlator placement: scan flip-flops and chains, global placement, electrical repair, legalization
source flow/common.tcl
source flow/scan_flops.tcl
source flow/correlator/setup.tcl
load_stage $build_dir/2_2_pdn.odb func

# Scan flip-flops before anything is timed
replace_scan_flops $scan_enable_port
global_connect

# Global placement, by wire length first and by timing once the large nets are split
# conb_1 beside some cells breaks npc.2, so tie cells keep a site free on each side.
set_placement_padding -masters $tie_master -left 1 -right 1
global_placement -density $place_density

# Chains by location, so that the timing-driven pass sees them
stitch_scan_chains $scan_chain_count $scan_strip_height $report_dir/3_place_scan_chains.rpt

# One tie cell beside each constant input. Synthesis leaves one per module, and the two twiddle
# multipliers' zero bits had 550 loads each, whose buffer trees read 2.6 ns of slew at ss.
foreach port {LO HI} {
  repair_tie_fanout -separation 1 $tie_master/$port
}
split_high_fanout_nets $fanout_threshold $fanout_buffer $fanout_bin
global_connect
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# Ports buffered, then slew, capacitance and fanout repaired
buffer_ports -buffer_cell $port_buffer
# The resizer skips nets that case analysis holds constant, which left the scan enable trunk at
# a 44 ns slew, so both test controls are freed while it runs.
set test_controls [get_ports [list $test_mode_port $scan_enable_port]]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
global_connect
detailed_placement

# Setup repair with ideal clocks and a margin for the tree; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -setup_margin $setup_repair_margin

# Setup repair and legalization leave a few slews over the limit, so the electrical repair runs again
estimate_parasitics -placement
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
foreach pass {1 2 3} {
  estimate_parasitics -placement
  repair_stray_slews $slew_limit $fanout_buffer $stray_slew_bin
}
global_connect
detailed_placement
optimize_mirroring
require_legal_placement 3_place
require_power_grid 3_place

# Timing at the slow corner for setup and the fast one for hold
estimate_parasitics -placement
require_constrained 3_place func
report_stage_timing 3_place
report_design_area

write_stage $build_dir/3_place.odb
