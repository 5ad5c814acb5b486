# Correlator clock trees, then timing repair in the functional mode
source flow/common.tcl
source flow/correlator/setup.tcl
load_stage $build_dir/3_place.odb func
set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]

# SRAM clock pins and the clock muxes' test inputs leave the tree while it is built and join it
# afterwards at a chosen latency. Left on the net, the tree builder takes them for macros and
# delays them to the latency of the gated registers, and the clk_dig and clk_fab trees below the
# muxes then shift 8 ns behind clk_core.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
set mux_test_pins {}
foreach name $clock_muxes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no clock mux $name"
  }
  set iterm [$inst findITerm $clock_mux_test_pin]
  lappend mux_test_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# Trees
# One tree from each root: clk_core from its root buffer, clk_dig and clk_fab from their clock muxes.
# Every clock gate output gets a subtree of its own, and the tree builder delays the free branches
# to the latency of the gated ones.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# Root buffers
# Each clock port drives one root buffer beside its pin, so that the port's driver sees a short
# wire and the long wire to the tree is driven by a clkbuf_16. The tree builder skips a net that
# already has a clock buffer, so these go in after it.
set core [$block getCoreArea]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin] + [dbu 5]), [$core xMax] - [dbu 5])}]
  set y [expr {min(max($y, [$core yMin] + [dbu 5]), [$core yMax] - [dbu 5])}]
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [[$bterm getNet] getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name ${port}_root -net_name ${port}_root
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins on the free leaf nearest to each pin whose registers sit at the mean latency.
# A leaf is free when no clock gate stands between it and the root.
proc free_leaf {net root_net} {
  while {$net ne $root_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    if {![regexp {__(clk)?buf_\d+$} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}

set register_latency {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
  dict set register_latency [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
}
set root_net [[[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst] findITerm X]
set root_net [$root_net getNet]
set leaves {}
set leaf_latency {}
foreach net [$block getNets] {
  if {![free_leaf $net $root_net]} continue
  set latencies {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ ""} [$iterm getName]]
    if {[dict exists $register_latency $name]} {
      lappend latencies [dict get $register_latency $name]
    }
  }
  if {[llength $latencies]} {
    lappend leaves $net
    dict set leaf_latency $net [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  }
}
if {![llength $leaves]} {
  fail "the clk_core tree has no free leaf for the SRAM clocks"
}
set mean_latency [expr {[tcl::mathop::+ {*}[dict values $leaf_latency]] / [llength $leaves]}]
set record [open $report_dir/4_1_cts_clock_taps.rpt w]
puts $record [format "Free leaves of clk_core: %d, mean register latency %.3f ns at the slow corner" \
  [llength $leaves] $mean_latency]
foreach entry $sram_clock_pins {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_score 1e12
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set offset [expr {abs([dict get $leaf_latency $net] - $mean_latency)}]
    set score [expr {$distance + $offset * $sram_clock_offset_weight}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  $iterm connect $best
  puts $record [format "%-50s %-40s leaf latency %.3f ns" [$iterm getName] [$best getName] [dict get $leaf_latency $best]]
}
# Clock mux test inputs on the free net whose latency leaves the registers behind the mux at the
# clk_core mean in the test modes. Their depth below the mux is read from the functional clock.
set tree_nets {}
foreach net [$block getNets] {
  if {![free_leaf $net $root_net]} continue
  set driver [$net getFirstOutput]
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$driver getName]] vertices] 0] rise 1]
  if {[dict exists $arrival clk_core slow]} {
    dict set tree_nets $net [expr {[dict get $arrival clk_core slow] * 1e9}]
  }
}
set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach entry $mux_test_pins {
  lassign $entry iterm old_net
  set mux [$iterm getInst]
  set functional [[$mux findITerm $clock_mux_functional_pin] getName]
  set depth ""
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $functional] vertices] 0] rise 1]
  dict for {clock corners} $arrival {
    if {[dict exists $corners slow] && [dict exists $all_latencies $clock]} {
      set times {}
      dict for {pin pin_corners} [dict get $all_latencies $clock] {
        lappend times [dict get $pin_corners slow]
      }
      set depth [expr {([tcl::mathop::+ {*}$times] / [llength $times] - [dict get $corners slow]) * 1e9}]
    }
  }
  if {$depth eq ""} {
    fail "no functional clock latency found below [$mux getName]"
  }
  set target [expr {$mean_latency - $depth}]
  lassign [$mux getLocation] mux_x mux_y
  set best ""
  set best_score 1e12
  dict for {net latency} $tree_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [microns [expr {abs($x - $mux_x) + abs($y - $mux_y)}]]
    set score [expr {$distance + abs($latency - $target) * $sram_clock_offset_weight}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  $iterm connect $best
  puts $record [format "%-50s %-40s latency %.3f ns for a target of %.3f ns (%.3f ns below the mux)" \
    [$iterm getName] [$best getName] [dict get $tree_nets $best] $target $depth]
}
close $record

foreach entry [concat $sram_clock_pins $mux_test_pins] {
  set old_net [lindex $entry 1]
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}

# Clock-pin slews, in two rounds since a bin's new buffer can carry too many pins
estimate_parasitics -placement
repair_clock_slews $clock_slew_limit $clock_slew_buffer $clock_slew_bin cts
estimate_parasitics -placement
repair_clock_slews $clock_slew_limit $clock_slew_buffer $clock_slew_bin cts_second

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
estimate_parasitics -placement

# Setup at the slow corner with a margin for routing, hold at the fast corner
report_stage_timing 4_1_cts_unrepaired
repair_timing -setup -skip_last_gasp -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
global_connect
detailed_placement
require_legal_placement 4_1_cts

estimate_parasitics -placement
require_constrained 4_1_cts func
report_stage_timing 4_1_cts
write_stage $build_dir/4_1_cts.odb
