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

# Latency balance between gated and ungated registers
# The tree builder's latency balancer hangs each clock's ungated registers behind a chain of delay
# buffers, to the latency that it expects below the clock gates. In the clean rebuild of a87ad23 the
# clk_core chain held six clkbuf_16: the ungated registers' mean at ss came 1 ns after the gated
# registers', and a frame-scheduler counter path lost 2.7 ns to the skew between a launch on the
# ungated tree and a capture below its gate (-0.487 ns on the global routes). Delay buffers leave the
# chain, from its end, as many as the difference of the two means holds.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

proc trim_delay_chains {} {
  global report_dir
  set record [open $report_dir/4_1_cts_delay_chains.rpt w]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set gated {}
    set free {}
    set sample ""
    dict for {pin corner_times} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {[behind_gate $iterm]} {
        lappend gated [dict get $corner_times slow]
      } else {
        lappend free [dict get $corner_times slow]
        set sample $iterm
      }
    }
    if {![llength $gated] || ![llength $free]} continue
    set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] * 1e9}]
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free] * 1e9}]
    # The chain: delay buffers in a row, each driving only the next, on the path of an ungated register
    set chain {}
    set net [$sample getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match delaybuf_* [$inst getName]] && [llength [$net getITerms]] == 2} {
        set chain [linsert $chain 0 $inst]
      } elseif {[llength $chain]} {
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    set chain_delay 0.0
    foreach inst $chain {
      set in_arrival [::clock_arrival::at_vertex [lindex [[sta_pin [$inst getName]/A] vertices] 0] rise 1]
      set out_arrival [::clock_arrival::at_vertex [lindex [[sta_pin [$inst getName]/X] vertices] 0] rise 1]
      set chain_delay [expr {$chain_delay + ([dict get $out_arrival $clock slow] - [dict get $in_arrival $clock slow]) * 1e9}]
    }
    set count 0
    if {[llength $chain]} {
      set step [expr {$chain_delay / [llength $chain]}]
      set count [expr {min([llength $chain], int(($free_mean - $gated_mean) / $step))}]
    }
    puts $record [format "%s: ungated registers %d at %.3f ns, gated %d at %.3f ns at ss; chain of %d delay buffers, %.3f ns; %d removed" \
                    $clock [llength $free] $free_mean [llength $gated] $gated_mean [llength $chain] $chain_delay $count]
    foreach inst [lrange $chain end-[expr {$count - 1}] end] {
      if {$count <= 0} break
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm X] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input_net
      }
      puts $record "  [$inst getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
  }
  close $record
  puts [exec cat $report_dir/4_1_cts_delay_chains.rpt]
}

# Long leaf-level nets of the trees
# The tree builder stops dividing a region at 15 sinks, however far apart. The ungated clk_core
# registers are spread over the die, so some of its last-level nets span 1.7 mm and read up to
# 1.1 ns of slew at ss. Each such net is cut in two across its longer side, with a buffer at the
# middle of each half; the branch then gains a stage but loses the slow edge, about as much.
proc split_slow_clock_nets {limit buffer_master round} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} continue
    set pin [sta_pin [$driver getName]]
    if {$pin eq "NULL" || [get_property $pin slew_max] <= $limit} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [sta_pin [$iterm getName]] $x $y]
    }
    if {[llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set middle [expr {[llength $sorted] / 2}]
    set index 0
    foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
      set sum_x 0
      set sum_y 0
      foreach load $half {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set count [llength $half]
      insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects $pin] \
        -load_pins [lmap load $half {lindex $load 0}] \
        -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
        -buffer_name clock_split_${round}_${split}_$index -net_name clock_split_net_${round}_${split}_$index
      [[sta::sta_to_db_pin [lindex $half 0 0]] getNet] setSigType CLOCK
      incr index
    }
    incr split
  }
  puts "Clock nets over $limit ns of slew split in two: $split (round $round)"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
split_slow_clock_nets $clock_net_slew_limit $clock_root_buffer 1
estimate_parasitics -placement
split_slow_clock_nets $clock_net_slew_limit $clock_root_buffer 2

# Clock gates that drive their subtree over a long wire
# The wrapper instantiates sdlclkp_2, whose output read 1.03 ns of slew at ss on the global routes
# where a gate sits far from its subtree's first buffer. Such gates take the four-times size.
set resized_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set pin [sta_pin [$inst getName]/GCLK]
  if {$pin ne "NULL" && [get_property $pin slew_max] > $clock_gate_slew_limit} {
    replace_cell [$inst getName] $clock_gate_strong_master
    incr resized_gates
  }
}
puts "Clock gates resized for slew: $resized_gates"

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

trim_delay_chains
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

# A sink leaf drives clock pins of registers or SRAMs and nothing else, so a pin hung on it adds a
# short wire. Upper tree nets span up to 1.7 mm, and an SRAM clock pin on one of them left the
# pin's slew buffer with a 1.17 ns input slew at ss in the rebuild of 51dcd55.
proc sink_leaf {net} {
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    if {![regexp {^(CLK|clk0|clk1)$} [[$iterm getMTerm] getName]]} { return 0 }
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
  if {![free_leaf $net $root_net] || ![sink_leaf $net]} continue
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
    set offset [expr {abs([dict get $leaf_latency $net] - $mean_latency + $sram_clock_lead)}]
    set score [expr {$distance + $offset * $sram_clock_offset_weight}]
    if {$distance > $sram_clock_reach} {
      set score [expr {$score + 1e6}]
    }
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

# Port registers at the mean latency
# Sign-off holds the registers on port paths within 0.5 ns (clk_core) and 0.6 ns (clk_fab) of each
# clock's mean register latency at every corner. A free port register that the tree left early or
# late moves to the tree net nearest to it whose latency is the mean. A gated one stays on its gate,
# whose clock input moves to the net that puts the gate's port registers at the mean. A net is a
# candidate only below the same gate or root, so that no register changes its clock or its enable.
proc clock_root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc net_latency {net clock} {
  # Arrivals are stale after a move until the timer updates
  sta::worst_slack_cmd max
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set pin [sta_pin [$driver getName]]
  if {$pin eq "NULL"} { return "" }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival $clock slow]} { return "" }
  return [expr {[dict get $arrival $clock slow] * 1e9}]
}

proc nearest_net {candidates x y target} {
  global port_tap_offset_weight port_tap_reach
  set best ""
  set best_score 1e12
  foreach {net latency} $candidates {
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set distance [microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    set score [expr {$distance + abs($latency - $target) * $port_tap_offset_weight}]
    if {$distance > $port_tap_reach} {
      set score [expr {$score + 1e6}]
    }
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  return $best
}

# Sink leaves of a clock with their latency at ss, by the gate or root above them
proc leaf_nets {clock} {
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} continue
    if {![sink_leaf $net]} continue
    set latency [net_latency $net $clock]
    if {$latency ne ""} {
      dict lappend candidates [clock_root_net $net] $net $latency
    }
  }
  return $candidates
}

estimate_parasitics -placement
set port_clock_pins {}
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  if {$clock_pin ne ""} {
    dict set port_clock_pins [get_full_name $clock_pin] 1
  }
}
set record [open $report_dir/4_1_cts_port_taps.rpt w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  set early_late {}
  dict for {pin corners} $pins {
    set latency [expr {[dict get $corners slow] * 1e9}]
    lappend times $latency
    if {[dict exists $port_clock_pins [get_full_name $pin]]} {
      lappend early_late [list $pin $latency]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $record [format "%s: mean register latency %.3f ns at the slow corner, %d port registers" \
    $clock $mean [llength $early_late]]

  set candidates [leaf_nets $clock]

  # Gates whose port registers are early or late on average take their clock from another net
  set gates {}
  foreach entry $early_late {
    lassign $entry pin latency
    set gate [[clock_root_net [[sta::sta_to_db_pin $pin] getNet]] getFirstOutput]
    if {$gate ne "NULL" && [string match *sdlclkp* [[[$gate getInst] getMaster] getName]]} {
      dict lappend gates [$gate getInst] [expr {$latency - $mean}]
    }
  }
  dict for {gate offsets} $gates {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {abs($offset) <= $port_tap_tolerance} continue
    set clock_iterm [$gate findITerm CLK]
    set net [$clock_iterm getNet]
    set root [clock_root_net $net]
    if {![dict exists $candidates $root]} continue
    set arrival [net_latency $net $clock]
    lassign [$clock_iterm getAvgXY] found x y
    set best [nearest_net [dict get $candidates $root] $x $y [expr {$arrival - $offset}]]
    if {$best eq "" || $best eq $net} continue
    $clock_iterm disconnect
    $clock_iterm connect $best
    puts $record [format "  %-60s %d port registers %.3f ns, clock input to %s" [$gate getName] \
      [llength $offsets] $offset [$best getName]]
  }

  # Then each port register still off the mean moves to a leaf below its own gate or root
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set candidates [leaf_nets $clock]
  foreach entry $early_late {
    set pin [lindex $entry 0]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set root [clock_root_net $net]
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    if {![dict exists $arrival $clock slow]} continue
    set latency [expr {[dict get $arrival $clock slow] * 1e9}]
    if {abs($latency - $mean) <= $port_tap_tolerance || ![dict exists $candidates $root]} continue
    lassign [$iterm getAvgXY] found x y
    set net_arrival [net_latency $net $clock]
    if {$net_arrival eq ""} {
      fail "no $clock latency found at the driver of [$net getName]"
    }
    set wire [expr {$latency - $net_arrival}]
    set best [nearest_net [dict get $candidates $root] $x $y [expr {$mean - $wire}]]
    if {$best eq "" || $best eq $net} continue
    $iterm disconnect
    $iterm connect $best
    puts $record [format "  %-60s %.3f ns to %s" [get_full_name $pin] [expr {$latency - $mean}] [$best getName]]
  }
}
close $record
estimate_parasitics -placement
repair_clock_slews $clock_slew_limit $clock_slew_buffer $clock_slew_bin cts_ports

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
