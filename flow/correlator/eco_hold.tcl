# Correlator hold ECO on the detailed routes
source flow/common.tcl
source flow/correlator/setup.tcl
source flow/correlator/droute_retry.tcl
set_thread_count $threads
set stage 5_3_eco
set parasitics_prefix $build_dir/$stage

# Stage settings
# Port registers are brought back to at least this far inside sign-off's port-skew limit, which is
# 3% of the period or 0.5 ns from the clock's mean register latency at every corner (the block has
# macros). In func the resets are asynchronous and no port path ends at RESET_B or SET_B; in shift
# and capture the tester drives them on the test clock, so those registers count too.
set eco_port_margin 0.15
set eco_port_reset_modes {shift capture}
# Pins over the slew limit less this margin at ss get a stronger driver, or a repeater where the
# driver is already its family's strongest or the wire still leaves the far pins over.
set eco_slew_margin 0.05
set eco_repeater sky130_fd_sc_hd__buf_8
# Loads within this many um of the farthest pin over the threshold share its repeaters, which stand
# one for each eco_chain_step um between the driver and the group's centre
set eco_group_radius 300
set eco_chain_step 450
# A late port register with no earlier sink leaf may hang on an upper tree net whose driver's slew
# at ss is at most this, which keeps its clock pin under sign-off's 150 ps at tt
set eco_upper_net_slew 0.2
# A late clock gate with no earlier net that its clock pin may hang on takes a clock buffer fed
# from an earlier tree net; the buffer's delay at ss, for the choice of that net
set eco_tap_buffer_delay 0.3
# Detailed routing of the whole block anew after each round, from the guides (see the round)
set eco_route_all 1
# Sessions of antenna repair, each routing anew the net of the last one's pin without access
set eco_antenna_tries 8
# Antenna repair before the ECO's timing. On the clean rebuild of 9c5baf4 every try on the detailed
# routes of 5_2_droute.odb stopped in the router: twice at a RESET_B without an access point, and
# with both nets routed anew, at the connectivity check (DRT-0206). The repair therefore runs after
# the ECO in antenna_fill.tcl, as in the third full run, and the slew threshold leaves the diodes
# room: 0.65 ns at ss against the limit of 0.75.
set eco_antennas_first 0
if {!$eco_antennas_first} {
  set eco_slew_margin 0.1
}
# A net that breaks the antenna rule on the ECO's routes gets its diodes, and a new route around
# them, only after the ECO. In the fourth full run one such net, 1.3 mm from a buf_16 to four
# shadow registers, read 0.611 ns at ss after the ECO and 0.799 ns at sign-off with three diodes
# and a longer route. Pins on such nets are repaired from the limit less this margin; on the
# fourth run's ECO database that took 166 pins on the 417 antenna nets, against 102 at 0.2.
set eco_antenna_slew_margin 0.25

proc read_corner_parasitics {} {
  global corners parasitics_prefix
  foreach corner $corners {
    read_spef -corner $corner ${parasitics_prefix}_$corner.spef
  }
}

# Worst slack at each corner and every hold endpoint under the margin, one line each
proc write_mode_timing {file_name mode} {
  global corners eco_hold_margin
  set file [open $file_name w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $file [format "worst %s %s %.4f %.4f" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $eco_hold_margin -scenes $corner] {
      puts $file [format "hold %s %s %s %.4f" $mode $corner \
        [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
  }
  close $file
}

# Extraction and timing in sessions of their own
# OpenRCX rewrites the wire of every net it extracts in its ordered form, and the detailed router
# reads such wires back with diagonal segments and stops (DRT-1010 on nets far from any change).
# OpenSTA also keeps the constraints of one mode per session, and a second mode read on top fails on
# the port budgets. So this script starts openroad again with ECO_CHECK_MODE set for each mode, on
# the database that it wrote. The func session extracts every corner, and the others read its SPEF.
# Antenna repair, in a session of its own, before the ECO times the block
# The diodes load their nets: added after the ECO's slew repair in the third full run, they left 19
# pins up to 0.877 ns at ss (limit 0.75) on a 1.15 mm net. Repaired first, they are in the
# extraction that the ECO reads. Each round places diodes on the routed nets and routes the changes.
#
# The router can stop with DRT-1231 (a pin without an access point): both clean rebuilds of a87ad23
# and 9c5baf4 did, at a flip-flop's RESET_B, after the first round of diodes. A second route in the
# same session starts from the first one's partial routes (1,933 violations inherited in the
# rebuild of 9c5baf4, and 6,805 that stood through 40 iterations after a third try), so each try
# is a session of its own on the routed database, with the wires of every pin's net named by an
# earlier try destroyed first, so that the router routes those nets anew from their guides.
if {[info exists ::env(ECO_ANTENNA_ODB)]} {
  read_db $build_dir/5_2_droute.odb
  foreach name $::env(ECO_ANTENNA_NETS) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name to route anew"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Wires of $name destroyed, to be routed anew"
  }
  read_libraries
  set_dont_use $dont_use
  set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
  set_placement_padding -masters $tie_master -left 1 -right 1
  set route_args [list -output_drc $report_dir/${stage}_antenna_drc.rpt -droute_end_iter $route_iterations -verbose 1]
  set rounds 0
  for {} {$rounds < $antenna_iterations && [check_antennas]} {incr rounds} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    global_connect
    set text ""
    if {[catch {tee -variable text [concat detailed_route $route_args]} message]} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
      if {![string match *DRT-1231* $message] || ![llength $pins]} {
        fail "detailed route failed: $message"
      }
      set name [lindex $pins end]
      set iterm [[ord::get_db_block] findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [[ord::get_db_block] findITerm [string map {\\ ""} $name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "detailed route failed: $message, and the pin $name is not found"
      }
      set file [open $build_dir/logs/${stage}_antennas_route_anew.txt w]
      puts $file [[$iterm getNet] getName]
      close $file
      puts "Pin $name has no access point: [[$iterm getNet] getName] is routed anew in the next session"
      exit 3
    }
  }
  puts "Antenna repair rounds before the ECO: $rounds"
  check_antennas -report_file $report_dir/${stage}_antennas.rpt
  write_db $::env(ECO_ANTENNA_ODB)
  exit 0
}

# Port registers of one mode with their offset from their clock's mean latency at ss, and the limit
proc write_mode_ports {file mode} {
  global eco_port_reset_modes
  set ports {}
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    if {$mode ni $eco_port_reset_modes && [get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin ne ""} {
      dict set ports [get_full_name $clock_pin] 1
    }
  }
  sta::worst_slack_cmd max
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corner_times} $pins {
      lappend times [dict get $corner_times slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
    set limit [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
    dict for {pin corner_times} $pins {
      if {[dict exists $ports [get_full_name $pin]]} {
        puts $file [format "port %s %s %s %.4f %.4f" $mode $clock [get_full_name $pin] \
          [expr {[dict get $corner_times slow] * 1e9 - $mean}] $limit]
      }
    }
  }
}

# Pins over the slew limit less the margin at ss; the count from the timer checks the parse
proc write_slews {file mode} {
  global slew_limit eco_slew_margin
  set_max_transition [expr {$slew_limit - $eco_slew_margin}] [current_design]
  set count [sta::max_slew_violation_count]
  tee -variable report {report_check_types -max_slew -violators -no_line_splits -scenes slow -digits 4}
  set found 0
  foreach {line pin limit slew slack} [regexp -all -inline -line \
      {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $report] {
    puts $file [format "slew %s slow %s %s" $mode $pin $slew]
    incr found
  }
  if {$found != $count} {
    fail "read $found of $count slew violators from the report"
  }
}

# Pins over the limit less the antenna margin on nets that break the antenna rule, from the
# antenna check of the routed database in this session
proc write_antenna_slews {file mode report_file} {
  global slew_limit eco_antenna_slew_margin
  set violations [check_antennas -report_file $report_file]
  set antenna_nets {}
  if {[file exists $report_file]} {
    set handle [open $report_file]
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)$} [read $handle]] {
      dict set antenna_nets $name 1
    }
    close $handle
  }
  if {$violations && ![dict size $antenna_nets]} {
    fail "check_antennas found $violations violations, and none were read from $report_file"
  }
  set_max_transition [expr {$slew_limit - $eco_antenna_slew_margin}] [current_design]
  tee -variable report {report_check_types -max_slew -violators -no_line_splits -scenes slow -digits 4}
  set found 0
  foreach {line pin limit slew slack} [regexp -all -inline -line \
      {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $report] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
    if {$net eq "NULL" || ![dict exists $antenna_nets [$net getName]]} continue
    puts $file [format "antenna_slew %s slow %s %s" $mode $pin $slew]
    incr found
  }
  puts "Antenna nets: [dict size $antenna_nets], pins on them over [expr {$slew_limit - $eco_antenna_slew_margin}] ns at ss: $found"
}

if {[info exists ::env(ECO_CHECK_MODE)]} {
  set mode $::env(ECO_CHECK_MODE)
  read_db $::env(ECO_CHECK_ODB)
  if {$mode eq "func"} {
    foreach {layer ohms} $cut_resistance {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    foreach corner $corners {
      extract_parasitics -ext_model_file [lindex $corner_rc($corner) 0]
      write_spef ${parasitics_prefix}_$corner.spef
    }
  }
  read_libraries
  read_corner_parasitics
  set ::clock_tree_built 1
  read_constraints $mode
  write_mode_timing $::env(ECO_CHECK_OUT) $mode
  set file [open $::env(ECO_CHECK_OUT) a]
  write_mode_ports $file $mode
  if {$mode eq "func"} {
    write_slews $file $mode
    write_antenna_slews $file $mode $::env(ECO_CHECK_OUT).antennas
  }
  close $file
  exit 0
}

proc time_modes {odb label} {
  global build_dir stage threads
  set results {}
  foreach mode {func shift capture} {
    set file_name $build_dir/logs/${stage}_${label}_$mode.timing
    file delete $file_name
    set ::env(ECO_CHECK_MODE) $mode
    set ::env(ECO_CHECK_ODB) $odb
    set ::env(ECO_CHECK_OUT) $file_name
    set status [catch {exec openroad -exit -no_init -no_splash -threads $threads \
                         -log $build_dir/logs/${stage}_${label}_$mode.log flow/correlator/eco_hold.tcl \
                         > /dev/null 2>@1} message]
    unset ::env(ECO_CHECK_MODE) ::env(ECO_CHECK_ODB) ::env(ECO_CHECK_OUT)
    if {$status || ![file exists $file_name]} {
      fail "timing of mode $mode failed, see $build_dir/logs/${stage}_${label}_$mode.log: $message"
    }
    lappend results $file_name
  }

  set worst {}
  set misses {}
  set ports {}
  set slews {}
  set ::antenna_slew_pins {}
  foreach file_name $results {
    set file [open $file_name]
    while {[gets $file line] >= 0} {
      switch -regexp -matchvar fields -- $line {
        {^worst (\S+) (\S+) (\S+) (\S+)$} {
          lassign $fields -> mode corner hold setup
          dict set worst $mode $corner [list $hold $setup]
        }
        {^hold (\S+) (\S+) (\S+) (\S+)$} {
          lassign $fields -> mode corner pin slack
          if {![dict exists $misses $pin $corner] || $slack < [dict get $misses $pin $corner]} {
            dict set misses $pin $corner $slack
          }
        }
        {^port (\S+) (\S+) (\S+) (\S+) (\S+)$} {
          lassign $fields -> mode clock pin offset limit
          dict set ports $pin $mode [list $clock $offset $limit]
        }
        {^slew (\S+) (\S+) (\S+) (\S+)$} {
          lassign $fields -> mode corner pin slew
          dict set slews $pin $slew
        }
        {^antenna_slew (\S+) (\S+) (\S+) (\S+)$} {
          lassign $fields -> mode corner pin slew
          dict set slews $pin $slew
          dict set ::antenna_slew_pins $pin 1
        }
        default {
          fail "unread line in $file_name: $line"
        }
      }
    }
    close $file
  }
  if {[dict size $worst] != 3} {
    fail "timing found for [dict keys $worst] only"
  }
  return [list $worst $misses $ports $slews]
}

proc write_timing_report {label worst misses ports slews} {
  global report_dir stage eco_hold_margin slew_limit eco_slew_margin eco_antenna_slew_margin
  set file [open $report_dir/${stage}_$label.rpt w]
  puts $file [format "%-8s %-8s %9s %9s" mode corner hold_ns setup_ns]
  dict for {mode mode_slacks} $worst {
    dict for {corner slacks} $mode_slacks {
      puts $file [format "%-8s %-8s %9.3f %9.3f" $mode $corner {*}$slacks]
    }
  }
  puts $file "\nHold endpoints under $eco_hold_margin ns, worst of all modes:"
  dict for {pin slacks} $misses {
    puts $file [format "  %-80s %s" $pin $slacks]
  }
  puts $file "\nPort registers at ss, worst offset from the clock's mean by mode and clock:"
  set summary {}
  dict for {pin modes} $ports {
    dict for {mode entry} $modes {
      lassign $entry clock offset limit
      set key "$mode $clock"
      if {![dict exists $summary $key]} {
        dict set summary $key [list 0 0.0 "" $limit 0]
      }
      lassign [dict get $summary $key] count worst worst_pin limit over
      incr count
      if {abs($offset) > $limit} { incr over }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
      dict set summary $key [list $count $worst $worst_pin $limit $over]
    }
  }
  dict for {key entry} $summary {
    lassign $entry count worst worst_pin limit over
    puts $file [format "  %-16s %5d registers, %d over %.3f ns; worst %+.3f ns at %s" $key $count $over $limit \
                  $worst $worst_pin]
  }
  puts $file "\nPins over [expr {$slew_limit - $eco_slew_margin}] ns of slew at ss, or over [expr {$slew_limit - $eco_antenna_slew_margin}] ns on nets that break the antenna rule: [dict size $slews]"
  dict for {pin slew} $slews {
    puts $file [format "  %-80s %s" $pin $slew]
  }
  close $file
  puts [exec cat $report_dir/${stage}_$label.rpt]
}

# Slack at one pin and corner in func, empty where no path is timed
proc pin_slack {pin corner side} {
  set ends [sta::find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1 \
              -scenes $corner]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# The shift that each port register needs, in ns earlier, from its offsets in every mode
# Each mode in which a register sits on a port path allows it a window of shifts that leaves it at
# least the margin inside that mode's limit. A register whose windows all hold no shift is left
# alone; otherwise it takes the smallest shift into the windows' overlap (or the middle between
# them, if they miss). The smallest, since the register's other paths lose what it gains: on the
# third full run's routes, an accumulator register moved 1.9 ns earlier to its clock's mean missed
# hold at its SRAM's chip select by 1.3 ns at ss.
proc port_shifts {ports} {
  global eco_port_margin
  set shifts {}
  dict for {pin modes} $ports {
    set low -1e9
    set high 1e9
    dict for {mode entry} $modes {
      lassign $entry clock offset limit
      set low [expr {max($low, $offset - $limit + $eco_port_margin)}]
      set high [expr {min($high, $offset + $limit - $eco_port_margin)}]
    }
    if {$low <= 0 && $high >= 0} continue
    if {$low > $high} {
      dict set shifts $pin [expr {($low + $high) / 2.0}]
    } elseif {$low > 0} {
      dict set shifts $pin $low
    } else {
      dict set shifts $pin $high
    }
  }
  return $shifts
}

# Clock nets, as in the tree stage: the root above a net through clock buffers, a net's latency at
# ss, and the sink leaves of a clock by their root, so that a register that moves keeps its clock
# and its enable.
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

proc sink_leaf {net} {
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    if {![regexp {^(CLK|clk0|clk1)$} [[$iterm getMTerm] getName]]} { return 0 }
  }
  return 1
}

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

# Every tree net of a clock by the gate or root above it, the root's own net included: a register
# with no earlier sink leaf can hang on an upper net of its own subtree. Sign-off holds clock pins to
# 150 ps of slew at tt, and the sink leaves are repaired to that, so an upper net serves only where
# its driver's slew at ss is at most eco_upper_net_slew.
proc tree_nets {clock {slew_limit ""}} {
  global eco_upper_net_slew
  if {$slew_limit eq ""} {
    set slew_limit $eco_upper_net_slew
  }
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set root [clock_root_net $net]
    if {$net ne $root && ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} continue
    set pin [sta_pin [$driver getName]]
    if {$pin eq "NULL" || [get_property $pin slew_max] > $slew_limit} continue
    set latency [net_latency $net $clock]
    if {$latency ne ""} {
      dict lappend candidates $root $net $latency
    }
  }
  return $candidates
}

# The candidate net nearest the need whose driver lies within port_tap_reach of the pin, or "" where
# none does. The latency of a net is read at its driver, so a pin hung farther away comes later by
# its wire: in a clean rebuild of f082cf4 a twiddle clock gate hung 764 um from a clkbuf_8 that read
# 0.102 ns earlier came 0.144 ns later, and its port register went from +0.482 to +0.626 ns.
proc nearest_net {candidates x y target} {
  global port_tap_offset_weight port_tap_reach
  set best ""
  set best_score 1e12
  foreach {net latency} $candidates {
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set distance [microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    if {$distance > $port_tap_reach} continue
    set score [expr {$distance + abs($latency - $target) * $port_tap_offset_weight}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  return $best
}

# The clock that reaches a pin in func
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return {}
  }
  return [::clock_arrival::at_vertex $vertex $edge]
}

proc pin_clock {pin} {
  set arrival [pin_arrival $pin]
  foreach clock [dict keys $arrival] {
    if {[dict exists $arrival $clock slow]} { return $clock }
  }
  return ""
}

# The clock at a clock gate's clock pin, where the timer names no active edge. Until 99c890d the
# gates asked pin_clock, which gave none, so no late gate ever moved.
proc gate_clock {pin} {
  set clock [pin_clock $pin]
  if {$clock ne ""} {
    return $clock
  }
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict exists $corners slow]} {
      return $clock
    }
  }
  return ""
}

proc clock_latency {pin clock} {
  set arrival [pin_arrival $pin]
  return [expr {[dict get $arrival $clock slow] * 1e9}]
}

# Timing of the routed block, then func in this session on the same parasitics
file mkdir $build_dir/logs
set antenna_odb $build_dir/${stage}_antennas.odb
file delete $antenna_odb
if {$eco_antennas_first} {
  set ::env(ECO_ANTENNA_ODB) $antenna_odb
  set ::env(ECO_ANTENNA_NETS) {}
  file delete $build_dir/logs/${stage}_antennas_route_anew.txt
  for {set try 1} {1} {incr try} {
    set log $build_dir/logs/${stage}_antennas_$try.log
    set status [catch {exec openroad -exit -no_init -no_splash -threads $threads -log $log \
                         flow/correlator/eco_hold.tcl > /dev/null 2>@1} message]
    if {!$status && [file exists $antenna_odb]} break
    set net_file $build_dir/logs/${stage}_antennas_route_anew.txt
    if {$try >= $eco_antenna_tries || ![file exists $net_file]} {
      fail "antenna repair failed, see $log: $message"
    }
    set file [open $net_file]
    set net [string trim [read $file]]
    close $file
    file delete $net_file
    lappend ::env(ECO_ANTENNA_NETS) $net
    puts "Antenna repair try $try stopped at a pin without an access point; try [expr {$try + 1}] routes $::env(ECO_ANTENNA_NETS) anew"
  }
  unset ::env(ECO_ANTENNA_ODB) ::env(ECO_ANTENNA_NETS)
} else {
  set antenna_odb $build_dir/5_2_droute.odb
}
lassign [time_modes $antenna_odb before] worst misses ports slews
write_timing_report before $worst $misses $ports $slews
read_db $antenna_odb
# Fill goes in after the ECO; none is placed yet in the flow, but a routed database with fill needs
# the sites free for new cells
remove_fillers
read_libraries
set_dont_use $dont_use
read_corner_parasitics
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set cell_report [open $report_dir/${stage}_cells.rpt w]
puts $cell_report [format "%-6s %-32s %-80s %s" round cell endpoint "func slack at slow, typical and fast, before -> after"]

# Port registers move in the first round only, so later rounds serve hold and slew. One more round
# than eco_rounds runs only where a pin is still over the slew limit itself or hold still misses,
# which sign-off would fail.
proc eco_round_wanted {round misses slews worst} {
  global eco_rounds slew_limit
  if {$round == 1} {
    return 1
  }
  if {$round <= $eco_rounds} {
    return [expr {[dict size $misses] || [dict size $slews]}]
  }
  if {$round > $eco_rounds + 1} {
    return 0
  }
  dict for {pin slew} $slews {
    if {$slew > $slew_limit} {
      return 1
    }
  }
  dict for {mode mode_slacks} $worst {
    dict for {corner slacks} $mode_slacks {
      if {[lindex $slacks 0] < 0} {
        return 1
      }
    }
  }
  return 0
}
for {set round 1} {[eco_round_wanted $round $misses $slews $worst]} {incr round} {
  # Every unchanged cell held in place
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # insert_buffer legalizes through the detailed placer, which crashes unless it has run once
  detailed_placement
  global_route -start_incremental -allow_congestion

  # Port registers off their clock's mean, in the first round only, so that the next round can still
  # repair the hold that a move costs. An early one goes behind the clock delay cell that shifts it
  # nearest the need; a late one moves to the sink leaf below its own root whose latency is earlier
  # by the need, within the tree stage's reach.
  set changed_nets {}
  if {$round == 1} {
    set late {}
    dict for {name shift} [port_shifts $ports] {
      set pin [get_pins -quiet $name]
      set clock [expr {$pin eq "" ? "" : [pin_clock $pin]}]
      if {$clock eq ""} {
        puts $cell_report [format "%-6d %-32s %-80s no clock in func for %.3f ns" $round - $name $shift]
        continue
      }
      if {$shift > 0} {
        lappend late [list $name $pin $clock $shift]
        continue
      }
      set before [clock_latency $pin $clock]
      set leaf [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $eco_clock_delay_cells 0] -load_pins $pin \
                                         -buffer_name eco_skew_ -net_name eco_skew_net_]]
      set buffer_name [$buffer getName]
      set net [[$buffer findITerm X] getNet]
      $net setSigType CLOCK
      lappend changed_nets $leaf $net
      set best ""
      set best_error 1e9
      foreach cell $eco_clock_delay_cells {
        replace_cell $buffer_name $cell
        set error [expr {[clock_latency $pin $clock] - $before + $shift}]
        if {abs($error) < abs($best_error)} {
          set best $cell
          set best_error $error
        }
      }
      replace_cell $buffer_name $best
      puts $cell_report [format "%-6d %-32s %-80s clock %.3f ns later for %.3f" $round $best $name \
                           [expr {$best_error - $shift}] [expr {-$shift}]]
    }
    set candidates {}
    set upper {}
    set taps {}
    set late_gates {}
    set register_moves {}
    foreach entry $late {
      lassign $entry name pin clock shift
      if {![dict exists $candidates $clock]} {
        sta::worst_slack_cmd max
        dict set candidates $clock [leaf_nets $clock]
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set root [clock_root_net $net]
      set latency [net_latency $net $clock]
      set best ""
      if {$latency ne "" && [dict exists $candidates $clock $root]} {
        lassign [$iterm getAvgXY] found x y
        set best [nearest_net [dict get $candidates $clock $root] $x $y [expr {$latency - $shift}]]
        if {$best ne "" && $best ne $net &&
            [dict get [dict create {*}[dict get $candidates $clock $root]] $best] >= $latency} {
          set best ""
        }
      }
      if {($best eq "" || $best eq $net) && $latency ne ""} {
        if {![dict exists $upper $clock]} {
          dict set upper $clock [tree_nets $clock]
        }
        if {[dict exists $upper $clock $root]} {
          lassign [$iterm getAvgXY] found x y
          set best [nearest_net [dict get $upper $clock $root] $x $y [expr {$latency - $shift}]]
          if {$best ne "" && $best ne $net &&
              [dict get [dict create {*}[dict get $upper $clock $root]] $best] >= $latency} {
            set best ""
          }
        }
      }
      if {$best eq "" || $best eq $net} {
        set gate [$root getFirstOutput]
        if {$gate ne "NULL" && [string match *sdlclkp* [[[$gate getInst] getMaster] getName]]} {
          dict lappend late_gates [$gate getInst] $shift
        }
        puts $cell_report [format "%-6d %-32s %-80s no earlier leaf below %s for %.3f ns" $round - $name \
                             [$root getName] $shift]
        continue
      }
      set pairs {}
      foreach source [list $candidates $upper] {
        if {[dict exists $source $clock $root]} {
          lappend pairs {*}[dict get $source $clock $root]
        }
      }
      set best_latency [dict get [dict create {*}$pairs] $best]
      lappend register_moves [list $iterm $net $best $root $name [expr {$latency - $best_latency}] $shift]
    }
    # A register below a gate that moves stays where it is, since the gate's move shifts it too: in
    # the clean rebuild of b4a11a5 a twiddle register moved 1.009 ns earlier and its gate 0.999 ns.
    foreach move $register_moves {
      lassign $move iterm net best root name gain shift
      set gate [$root getFirstOutput]
      if {$gate ne "NULL" && [dict exists $late_gates [$gate getInst]]} {
        puts $cell_report [format "%-6d %-32s %-80s held, its gate %s moves" $round - $name [[$gate getInst] getName]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      lappend changed_nets $net $best
      puts $cell_report [format "%-6d %-32s %-80s clock %.3f ns earlier for %.3f, net %s" $round moved $name \
                           $gain $shift [$best getName]]
    }
    # A clock gate whose late port registers have no earlier leaf below it takes its own clock from
    # an earlier leaf above it, by their mean need: the register file's shadow registers sit alone
    # below the telescope delay gates.
    dict for {gate shifts} $late_gates {
      set shift [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
      set root [clock_root_net $net]
      set clock [gate_clock [sta_pin [$iterm getName]]]
      set latency [expr {$clock eq "" ? "" : [net_latency $net $clock]}]
      # Sink leaves and upper tree nets below the same root, earlier than the gate's own net. In
      # the clean rebuild of 01c9eaa the window's active gate found only its own leaf among the
      # sink leaves, and its port register stayed 0.740 ns after the mean against 0.5.
      set best ""
      set pool {}
      if {$latency ne ""} {
        if {![dict exists $candidates $clock]} {
          sta::worst_slack_cmd max
          dict set candidates $clock [leaf_nets $clock]
        }
        if {![dict exists $upper $clock]} {
          dict set upper $clock [tree_nets $clock]
        }
        if {![dict exists $taps $clock]} {
          dict set taps $clock [tree_nets $clock $clock_net_slew_limit]
        }
        foreach source [list $candidates $upper] {
          if {![dict exists $source $clock $root]} continue
          foreach {candidate candidate_latency} [dict get $source $clock $root] {
            if {$candidate ne $net && $candidate_latency < $latency} {
              lappend pool $candidate $candidate_latency
            }
          }
        }
        if {[llength $pool]} {
          lassign [$iterm getAvgXY] found x y
          set best [nearest_net $pool $x $y [expr {$latency - $shift}]]
        }
      }
      # Failing that, a clock buffer beside the gate takes its clock from an earlier tree net whose
      # driver's slew at ss is at most clock_net_slew_limit; the buffer's own delay counts into the
      # target. In the clean rebuild of 01c9eaa every upper net above the window's active gate had
      # 0.3 ns or more of slew at ss, too much for a clock pin, and the gate's four-level subtree
      # left its port register 0.737 ns after the mean.
      if {($best eq "" || $best eq $net) && $latency ne ""} {
        set tap_pool {}
        if {[dict exists $taps $clock $root]} {
          foreach {candidate candidate_latency} [dict get $taps $clock $root] {
            if {$candidate ne $net && $candidate_latency < $latency - $shift / 2} {
              lappend tap_pool $candidate $candidate_latency
            }
          }
        }
        set tap ""
        if {[llength $tap_pool]} {
          lassign [$iterm getAvgXY] found x y
          set tap [nearest_net $tap_pool $x $y [expr {$latency - $shift - $eco_tap_buffer_delay}]]
        }
        if {$tap ne ""} {
          set tap_latency [dict get [dict create {*}$tap_pool] $tap]
          $iterm disconnect
          $iterm connect $tap
          lassign [$gate getLocation] gate_x gate_y
          set gate_pin [sta_pin [$iterm getName]]
          set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_slew_buffer -net [get_nets [$tap getName]] \
                                             -load_pins [list $gate_pin] -location [list [microns $gate_x] [microns $gate_y]] \
                                             -buffer_name eco_clock_tap_ -net_name eco_clock_tap_net_]]
          set tapped_net [[$buffer findITerm X] getNet]
          $tapped_net setSigType CLOCK
          lappend changed_nets $net $tap $tapped_net
          puts $cell_report [format "%-6d %-32s %-80s clock input from %s (%.3f ns earlier before the buffer) for %.3f" \
                               $round $clock_slew_buffer [$gate getName] [$tap getName] [expr {$latency - $tap_latency}] $shift]
          continue
        }
      }
      if {$best eq "" || $best eq $net} {
        puts $cell_report [format "%-6d %-32s %-80s no earlier leaf for its clock input, %.3f ns" $round - \
                             [$gate getName] $shift]
        continue
      }
      set best_latency [dict get [dict create {*}$pool] $best]
      $iterm disconnect
      $iterm connect $best
      lappend changed_nets $net $best
      puts $cell_report [format "%-6d %-32s %-80s clock input %.3f ns earlier for %.3f, leaf %s" $round moved \
                           [$gate getName] [expr {$latency - $best_latency}] $shift [$best getName]]
    }
  }

  # One delay cell before each endpoint, the smallest that clears the margin at every corner
  dict for {name corner_slacks} $misses {
    set pin [get_pins $name]
    set before {}
    foreach corner $corners {
      lappend before [pin_slack $pin $corner min]
    }
    set driver_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    # The resizer appends a number to both names
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $eco_delay_cells 0] -load_pins $pin \
                                       -buffer_name eco_hold_ -net_name eco_hold_net_]]
    set buffer_name [$buffer getName]
    lappend changed_nets $driver_net [[$buffer findITerm X] getNet]

    set previous ""
    foreach cell $eco_delay_cells {
      if {[[$buffer getMaster] getName] ne $cell} {
        replace_cell $buffer_name $cell
      }
      set setup [pin_slack $pin slow max]
      if {$previous ne "" && $setup ne "" && $setup < $eco_setup_margin} {
        replace_cell $buffer_name $previous
        set setup [pin_slack $pin slow max]
        break
      }
      set short 0
      foreach corner $corners before_slack $before {
        set slack [pin_slack $pin $corner min]
        # A miss seen in a test mode needs the same gain in func
        if {[dict exists $corner_slacks $corner] && $before_slack ne "" && $slack ne ""} {
          set needed [expr {$eco_hold_margin - [dict get $corner_slacks $corner]}]
          if {$slack - $before_slack < $needed} { set short 1 }
        }
      }
      if {!$short} break
      set previous $cell
    }
    set after {}
    foreach corner $corners {
      lappend after [pin_slack $pin $corner min]
    }
    puts $cell_report [format "%-6d %-32s %-80s %s -> %s, setup at slow %s" $round [[$buffer getMaster] getName] \
                         $name $before $after $setup]
  }
  # Pins over the slew limit at ss. Their drivers take their family's strongest size of the same
  # width; a net whose pins stay over then gets repeaters (below). The resizer skips some drivers
  # that the timer has not levelized, and in the third full run a 1.15 mm net from a buf_16 read
  # 0.877 ns at its far end, which no size cures.
  set slew_nets {}
  set antenna_slew_nets {}
  dict for {name slew} $slews {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    # The SRAM pin drivers' nets are dont_touch and stay as placed
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [$net isDoNotTouch]} continue
    if {[$net getSigType] eq "SIGNAL"} {
      dict set slew_nets $net 1
      if {[dict exists $::antenna_slew_pins $name]} {
        dict set antenna_slew_nets $net 1
      }
    } elseif {[$net getSigType] eq "CLOCK" && [sink_leaf $net]} {
      # A repeater on a clock net delays every register below it. Only sink leaves take one, and
      # only from the plain margin: in the first try of the fifth run, repeaters on the clk_core
      # register tree's first net and a delay net for antenna nets from 0.5 ns put clk_core port
      # registers 1.514 ns off the mean in shift and left hold at -0.140 ns at ff.
      dict set slew_nets $net 1
    } elseif {[$net getSigType] eq "CLOCK" && [[[$net getFirstOutput] getInst] getName] in $clock_muxes} {
      # A clock mux's output net runs to its clock's tree roots, and a repeater there moves every
      # register of that clock alike. In the clean rebuild of c84d1f4 the clk_fab mux (a mux2_2)
      # read 0.782 ns at ss at the clk_fab root buffer 305 um from it, which the ECO left as it was
      # through three rounds before it stopped.
      dict set slew_nets $net 1
    }
  }
  set resizes {}
  foreach net [dict keys $slew_nets] {
    if {[$net getSigType] eq "CLOCK"} continue
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(.+_)(\d+)$} [[$inst getMaster] getName] -> stem size]} continue
    # Only a size of the same width: a wider cell moves, lands under other nets' wires, and in the
    # clean rebuild of 9c5baf4 the routes around 40 such cells kept 318 shorts through 40 iterations.
    # A wider driver's net gets the repeater instead.
    set width [[$inst getMaster] getWidth]
    foreach stronger {16 12 8 6 4 2} {
      if {$stronger <= $size} break
      set master [[ord::get_db] findMaster $stem$stronger]
      if {$master ne "NULL" && [$master getWidth] == $width && [llength [get_lib_cells -quiet */$stem$stronger]]} {
        lappend resizes [list $inst $stem$stronger]
        break
      }
    }
  }
  foreach entry $resizes {
    lassign $entry inst master
    replace_cell [$inst getName] $master
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend changed_nets [$iterm getNet]
      }
    }
    puts $cell_report [format "%-6d %-32s %-80s driver of a net over the slew limit at ss" $round $master [$inst getName]]
  }
  sta::worst_slack_cmd max
  # A signal net's loads are taken in groups: the farthest pin over the threshold from the driver,
  # with every load within eco_group_radius of it, gets a chain of repeaters from the driver to the
  # group's centre, one for each eco_chain_step of distance, spaced evenly between them; the next
  # farthest pin left over the threshold starts the next group. In the clean rebuild of bd9d4a0 one
  # repeater halfway to the centre of all loads of a write-data net, whose loads lay 530 um below
  # and 790 um above it, left four shadow registers at 0.929 ns. A clock net keeps one repeater for
  # all its loads, halfway between its driver and their centre.
  set repeaters {}
  foreach net [dict keys $slew_nets] {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set pin [sta_pin [$iterm getName]]
      if {$pin eq "NULL"} continue
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $pin $x $y $slew]
    }
    set margin [expr {[dict exists $antenna_slew_nets $net] ? $eco_antenna_slew_margin : $eco_slew_margin}]
    set threshold [expr {$slew_limit - $margin}]
    if {$worst <= $threshold || ![llength $loads]} continue
    # A weak driver with one or two loads is slow at its own pin, and a repeater only adds a larger
    # input. In the eighth run an a222oi_1 with one nand2_1 load read 0.673 ns at ss, and each
    # round's buf_8 in front of the load took it to 0.791 and then 0.867 ns. Such a net is left as
    # it is, and the stage's own limit check judges it.
    set driver_pin [sta_pin [$driver getName]]
    if {[$net getSigType] eq "SIGNAL" && [llength $loads] <= 2 && $driver_pin ne "NULL"
        && [get_property $driver_pin slew_max] >= 0.9 * $worst} {
      puts $cell_report [format "%-6d %-32s %-80s left, its driver gives %.3f ns at its own pin" $round - \
                           [$net getName] [get_property $driver_pin slew_max]]
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $loads {
        lassign $load pin x y
        incr sum_x $x
        incr sum_y $y
        lappend pins $pin
      }
      set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
      lappend repeaters [list $net $pins [list [list $x $y]] $worst]
      continue
    }
    set radius [dbu $eco_group_radius]
    set step [dbu $eco_chain_step]
    while 1 {
      set far ""
      set far_distance -1
      foreach load $loads {
        lassign $load pin x y slew
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$slew > $threshold && $distance > $far_distance} {
          set far $load
          set far_distance $distance
        }
      }
      if {$far eq ""} break
      lassign $far -> far_x far_y
      set group {}
      set rest {}
      set group_worst 0.0
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign $load pin x y slew
        if {abs($x - $far_x) + abs($y - $far_y) <= $radius} {
          lappend group $pin
          set group_worst [expr {max($group_worst, $slew)}]
          incr sum_x $x
          incr sum_y $y
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      set count [expr {max(1, int(ceil(double($distance) / $step)))}]
      # Places from the group back towards the driver, evenly between the driver and the centre, so
      # that the driver, each repeater and the last one's group share the distance: in the clean
      # rebuild of 01c9eaa a repeater at the centre of a near group left its small driver the whole
      # wire and the repeater's input (0.951 ns)
      set places {}
      for {set k $count} {$k >= 1} {incr k -1} {
        lappend places [list [expr {$driver_x + ($centre_x - $driver_x) * $k / ($count + 1)}] \
                             [expr {$driver_y + ($centre_y - $driver_y) * $k / ($count + 1)}]]
      }
      lappend repeaters [list $net $group $places $group_worst]
    }
  }
  # A clock net gets a clock buffer as its repeater, and its new net stays a clock net. In the
  # fourth full run the last pins over the limit after the ECO (0.819 ns) were on clock nets,
  # which the slew repair then left alone.
  foreach entry $repeaters {
    lassign $entry net loads places worst
    set name [$net getName]
    set clock_net [expr {[$net getSigType] eq "CLOCK"}]
    set repeater [expr {$clock_net ? $clock_root_buffer : $eco_repeater}]
    set count [llength $loads]
    lappend changed_nets $net
    foreach place $places {
      lassign $place x y
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeater -net [get_nets $name] -load_pins $loads \
                                         -location [list [microns $x] [microns $y]] \
                                         -buffer_name eco_slew_ -net_name eco_slew_net_]]
      set repeated_net [[$buffer findITerm X] getNet]
      if {$clock_net} {
        $repeated_net setSigType CLOCK
      }
      lappend changed_nets $repeated_net
      set input [sta_pin [[$buffer findITerm A] getName]]
      if {$input eq "NULL"} {
        fail "repeater [$buffer getName] on $name has no input pin in the timer"
      }
      set loads [list $input]
      puts $cell_report [format "%-6d %-32s %-80s repeater at (%.0f, %.0f) for %d pins at up to %.3f ns" $round \
                           $repeater $name [microns $x] [microns $y] $count $worst]
    }
  }
  flush $cell_report

  # New cells legalized, the rest held
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  require_legal_placement $stage

  # The changed nets get new global routes. With eco_route_all, every signal and clock net then
  # loses its wires and the detailed router routes the block anew from the guides; otherwise only
  # the changed nets are routed again. The incremental route of 15 repeaters, 6 hold cells and 6
  # clock delay cells on the clean rebuild of 9c5baf4 kept 204 shorts through 40 iterations, on
  # nets beside the new cells whose wires it had kept.
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion -verbose
  if {$eco_route_all} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "Wires of $destroyed nets destroyed; the block is routed anew from its guides"
  }
  file delete $report_dir/${stage}_drc.rpt
  detailed_route_again -output_drc $report_dir/${stage}_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
  if {![file exists $report_dir/${stage}_drc.rpt]} {
    fail "detailed route wrote no DRC report"
  }
  set drc [exec cat $report_dir/${stage}_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} $drc]]
  if {$violations || [string trim $drc] ne ""} {
    fail "$violations routing violations after the ECO, see $report_dir/${stage}_drc.rpt"
  }

  # Timing on the new routes
  write_db $build_dir/${stage}_round.odb
  lassign [time_modes $build_dir/${stage}_round.odb after] worst misses ports slews
  write_timing_report after $worst $misses $ports $slews
  read_corner_parasitics
}
close $cell_report

# A hold miss left after the rounds, or setup lost at the slow corner, stops the flow
dict for {mode mode_slacks} $worst {
  dict for {corner slacks} $mode_slacks {
    lassign $slacks hold setup
    if {$hold < 0} {
      fail "hold misses by $hold ns in mode $mode at $corner"
    }
    if {$corner eq "slow" && $setup < 0} {
      fail "setup misses by $setup ns in mode $mode at $corner"
    }
  }
}
# A pin over the slew limit itself after the rounds stops the flow too
dict for {pin slew} $slews {
  if {$slew > $slew_limit} {
    fail "slew of $slew ns at ss on $pin after [expr {$round - 1}] rounds, over the limit of $slew_limit ns"
  }
}
file delete $build_dir/${stage}_round.odb
write_stage $build_dir/$stage.odb
