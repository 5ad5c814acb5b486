# Correlator hold ECO on the detailed routes
source flow/common.tcl
source flow/correlator/setup.tcl
set_thread_count $threads
set stage 5_3_eco
set parasitics_prefix $build_dir/$stage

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
  return [list $worst $misses]
}

proc write_timing_report {label worst misses} {
  global report_dir stage eco_hold_margin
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

# Port registers that the tree left early at ss, with their offset from their clock's mean
# Sign-off holds port registers within 0.5 ns of the mean on clk_core and 0.6 ns on clk_fab. The tree
# stage moves them between leaves within a short reach, which left a few early on the extracted
# routes; a clock delay cell before the register brings such a one back to the mean.
proc early_port_registers {} {
  global eco_port_early
  set ports {}
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin ne ""} {
      dict set ports [get_full_name $clock_pin] 1
    }
  }
  set early {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corner_times} $pins {
      lappend times [dict get $corner_times slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin corner_times} $pins {
      set offset [expr {([dict get $corner_times slow] - $mean) * 1e9}]
      if {[dict exists $ports [get_full_name $pin]] && $offset < -$eco_port_early} {
        lappend early [list [get_full_name $pin] $clock [expr {$mean * 1e9}] $offset]
      }
    }
  }
  return $early
}

proc clock_latency {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
  return [expr {[dict get $arrival $clock slow] * 1e9}]
}

# Timing of the routed block, then func in this session on the same parasitics
file mkdir $build_dir/logs
lassign [time_modes $build_dir/5_2_droute.odb before] worst misses
write_timing_report before $worst $misses
read_db $build_dir/5_2_droute.odb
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
set early_ports [early_port_registers]
set cell_report [open $report_dir/${stage}_cells.rpt w]
puts $cell_report [format "%-6s %-32s %-80s %s" round cell endpoint "func slack at slow, typical and fast, before -> after"]

for {set round 1} {$round <= $eco_rounds && ($round == 1 || [dict size $misses])} {incr round} {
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

  # Early port registers first, each behind the clock delay cell that puts it nearest the mean
  set changed_nets {}
  foreach entry $early_ports {
    lassign $entry name clock mean offset
    set pin [get_pins $name]
    set leaf [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $eco_clock_delay_cells 0] -load_pins $pin \
                                       -buffer_name eco_skew_ -net_name eco_skew_net_]]
    set buffer_name [$buffer getName]
    set net [[$buffer findITerm X] getNet]
    $net setSigType CLOCK
    lappend changed_nets $leaf $net
    set best ""
    set best_offset 1e9
    foreach cell $eco_clock_delay_cells {
      replace_cell $buffer_name $cell
      set new_offset [expr {[clock_latency $pin $clock] - $mean}]
      if {abs($new_offset) < abs($best_offset)} {
        set best $cell
        set best_offset $new_offset
      }
    }
    replace_cell $buffer_name $best
    puts $cell_report [format "%-6d %-32s %-80s clock %.3f ns from the mean at slow -> %.3f" $round $best $name \
                         $offset $best_offset]
  }
  set early_ports {}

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
  # Drivers still over the slew limit at ss take their family's strongest size. The resizer skips
  # some drivers that the timer has not levelized, and one FFT select net read 0.77 ns.
  if {$round == 1} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set pin [sta::find_pin [string map {\\ ""} [$driver getName]]]
      if {$pin eq "NULL" || [get_property $pin slew_max] <= $slew_limit} continue
      set inst [$driver getInst]
      if {![regexp {^(.+_)(\d+)$} [[$inst getMaster] getName] -> stem size]} continue
      foreach stronger {16 8 6 4 2} {
        if {$stronger <= $size} break
        if {[[ord::get_db] findMaster $stem$stronger] ne "NULL" && [llength [get_lib_cells -quiet */$stem$stronger]]} {
          set before [get_property $pin slew_max]
          replace_cell [$inst getName] $stem$stronger
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
              lappend changed_nets [$iterm getNet]
            }
          }
          puts $cell_report [format "%-6d %-32s %-80s slew %.3f ns at ss" $round $stem$stronger [$inst getName] $before]
          break
        }
      }
    }
  }
  flush $cell_report

  # New cells legalized, the rest held
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  require_legal_placement $stage

  # Only the changed nets are routed again
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion -verbose
  file delete $report_dir/${stage}_drc.rpt
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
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
  lassign [time_modes $build_dir/${stage}_round.odb after] worst misses
  write_timing_report after $worst $misses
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
file delete $build_dir/${stage}_round.odb
write_stage $build_dir/$stage.odb
