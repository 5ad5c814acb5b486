# Correlator global route and antenna repair
source flow/common.tcl
source flow/correlator/setup.tcl
set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb func
set_placement_padding -masters $tie_master -left 1 -right 1

# Capacity left to the detailed router
# The block is large and lightly used, so the global router is held well below the full tracks,
# which spreads the wires and shortens detailed routing. met4 carries the grid's straps.
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is allowed only in the gcell rows that hold an SRAM's top or bottom edge. The macro takes
# part of such a row, the router then gives the row no capacity across the macro, and every wire
# from an edge pin counts as overflow there although the detailed router has the rest of the row
# free. Overflow anywhere else stops the flow beyond a small allowance for the detailed router.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $report_dir/5_1_grt_congestion.rpt

# Repair on the global routes
# Placement-estimated wires miss the detours around the macros by up to a nanosecond, so clock
# slews, slews, setup and hold are repaired again on the routed parasitics and the changed nets
# rerouted. The resizer estimates its new nets from placement, and their routes took 0.5 ns of
# setup back in a trial, so a second round repairs on those routes.
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_unrepaired
# insert_buffer legalizes a buffer before a single load through the detailed placer, which
# crashes (pointOffMacro) unless it has run once in this session.
detailed_placement
repair_clock_slews $clock_slew_limit $clock_slew_buffer $clock_slew_bin grt
# The test controls are freed while the resizer runs, as in placement: held constant, their routed
# branches into the delay-line wrappers were left at 0.8 ns of slew.
set test_controls [get_ports [list $test_mode_port $scan_enable_port]]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -global_routing
  unset_case_analysis $test_controls
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 $test_controls
  # The resizer leaves clock nets alone, and a gate far from its subtree's first buffer read 1.03 ns
  # at its output on the routes where placement had estimated under 0.4 ns.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set pin [sta_pin [$inst getName]/GCLK]
    if {$pin ne "NULL" && [get_property $pin slew_max] > $clock_gate_slew_limit} {
      replace_cell [$inst getName] $clock_gate_strong_master
      puts "Clock gate [$inst getName] resized for slew"
    }
  }
  repair_timing -setup -skip_last_gasp -setup_margin $grt_setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  global_route -start_incremental -allow_congestion
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $report_dir/5_1_grt_congestion.rpt
}
# Hold repair in the last round strings delay cells along long wires, which read up to 8 ns of
# slew at ss with nothing left to repair them, so the electrical repair runs once more. It resizes
# some of those delay cells to buffers, which took 0.35 ns of hold back on one path, so hold is
# repaired after it.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
global_connect
detailed_placement
# The router writes its congestion report only when overflow is left, so the total is taken from
# its final congestion table, and a stale report of an earlier pass is removed first
file delete $report_dir/5_1_grt_congestion.rpt
utl::redirectStringBegin
global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $report_dir/5_1_grt_congestion.rpt
set route_messages [utl::redirectStringEnd]
puts -nonewline $route_messages
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $route_messages]
if {![llength $totals]} {
  fail "no final congestion table in the global route's messages"
}
set total_overflow [lindex $totals end]
require_legal_placement 5_1_grt
set macro_edge_rows {}
set gcell [dbu $gcell_size]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_edge_rows [expr {[[$inst getBBox] yMax] / $gcell}] [expr {[[$inst getBBox] yMin] / $gcell}]
  }
}
set congestion ""
if {$total_overflow > 0} {
  set file [open $report_dir/5_1_grt_congestion.rpt]
  set congestion [read $file]
  close $file
}
set edge_overflow 0
set other_overflow 0
set other_places {}
foreach {match overflow y} [regexp -all -inline {overflow:(\d+)\s+bbox = \([\d.]+, ([\d.]+)\)} $congestion] {
  if {[expr {[dbu $y] / $gcell}] in $macro_edge_rows} {
    incr edge_overflow $overflow
  } else {
    incr other_overflow $overflow
    lappend other_places $y
  }
}
puts "Global route overflow: $total_overflow, of it $edge_overflow at SRAM edges, $other_overflow elsewhere"
if {$total_overflow > 0 && $edge_overflow + $other_overflow == 0} {
  fail "the router left an overflow of $total_overflow, and its congestion report places none of it"
}
if {$other_overflow > $route_overflow_allowed} {
  fail "global route overflow of $other_overflow away from the SRAM edges, at y [lrange $other_places 0 9] um"
}

# Antennas are repaired on the detailed routes. A repair here reroutes the global routes until no
# overflow is left, which the SRAM edges never allow: one such reroute ran past 25 minutes.
check_antennas -report_file $report_dir/5_1_grt_antennas.rpt

# Timing on the global routes
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
# A route too far from timing is kept aside for study. ROUTE_TIMING_GATE=0 lets a first pass go on
# to the layout checks all the same.
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
  set message [format "timing on the global routes too far from met: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
  if {![info exists ::env(ROUTE_TIMING_GATE)] || $::env(ROUTE_TIMING_GATE) ne "0"} {
    write_db $build_dir/5_1_grt_rejected.odb
    fail $message
  }
  puts "WARNING: $message; going on with ROUTE_TIMING_GATE=0"
}
write_stage $build_dir/5_1_grt.odb
