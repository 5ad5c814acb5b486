# Correlator slew repair on the final routes, after antenna repair and fill
# Antenna repair routes nets again after the ECO and loads them with diodes, so a net that the ECO
# left under its threshold can come out over the limit: a new route around diodes can have three
# times the resistance of the old one. This stage extracts the routed block at ss; each net with a pin over the limit less final_slew_margin gets its loads in groups, each
# group with a chain of repeaters from the driver (as in the ECO), and the changed nets alone are
# routed again. Antennas on them are repaired and the block is extracted once more. Up to
# final_rounds rounds repair what is left over the limit; a pin still over after them stops the
# flow.
source flow/common.tcl
source flow/correlator/setup.tcl
source flow/correlator/route_session.tcl
set_thread_count $threads
set stage 5_5_slew
set parasitics_prefix $build_dir/$stage

# Stage settings
set final_slew_margin 0.05
set final_repeater sky130_fd_sc_hd__buf_8
set final_group_radius 300
set final_chain_step 450
# Sign-off allows 150 ps at tt on every clock pin. Register clock pins over this at tt, in this
# stage's own tt extraction (within 0.1 ps of sign-off's on the pins compared), get a clock buffer
# beside them. The margin below the limit is small, since a clock buffer adds about 0.1 ns to its
# registers.
set final_clock_pin_slew 0.148
# Clock pins over within this many um of the worst one share its clock buffer
set final_clock_group_radius 60
# Rounds of repair on the stage's own routes before a pin still over stops the flow
set final_rounds 3
set route_args [list -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1]

set threshold [expr {$slew_limit - $final_slew_margin}]

# The timer's slow corner alone, with the func constraints
proc read_slow {} {
  global corner_lib macro_libs dont_use
  define_corners slow
  read_liberty -corner slow $corner_lib(slow)
  foreach lib $macro_libs {
    read_liberty -corner slow $lib
  }
  set_dont_use $dont_use
}

# Pins over a threshold at ss, from the timer's report: pin, slew
proc slew_pins {threshold} {
  set_max_transition $threshold [current_design]
  tee -variable report {report_check_types -max_slew -violators -no_line_splits -scenes slow -digits 4}
  set found {}
  foreach {line pin limit slew slack} [regexp -all -inline -line \
      {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $report] {
    lappend found $pin $slew
  }
  # Every line of a violator's section must have been read
  set listed [regexp -all -line {\(VIOLATED\)$} $report]
  if {$listed != [llength $found] / 2} {
    fail "read [expr {[llength $found] / 2}] of $listed slew violators at $threshold ns"
  }
  return $found
}

# Check session: extraction at ss with the kit's cut resistances, as in the ECO, and the pins over
# the threshold. It runs apart from the editing session, since the detailed router reads the wires
# that OpenRCX has rewritten with diagonal segments (DRT-1010).
# With SLEW_CHECK_CORNER=typical it extracts at tt instead and lists the register clock pins over
# final_clock_pin_slew there, as sign-off judges them.
if {[info exists ::env(SLEW_CHECK_ODB)] && $::env(SLEW_CHECK_CORNER) eq "typical"} {
  read_db $::env(SLEW_CHECK_ODB)
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [lindex $corner_rc(typical) 0]
  write_spef $::env(SLEW_CHECK_SPEF)
  define_corners typical
  read_liberty -corner typical $corner_lib(typical)
  foreach lib $macro_libs {
    read_liberty -corner typical $lib
  }
  read_spef -corner typical $::env(SLEW_CHECK_SPEF)
  set ::clock_tree_built 1
  read_constraints func
  set file [open $::env(SLEW_CHECK_OUT) w]
  # Sign-off holds the clock pins of registers to 150 ps at tt (11,284 pins on this block); a
  # clock gate's CLK pin falls under the block's 0.75 ns slew limit, which the ss check holds.
  # A buffer in front of a clock gate would delay every register below it.
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $final_clock_pin_slew} {
      puts $file [format "clock %s %.4f" [get_full_name $pin] $slew]
    }
  }
  if {$count < 1000} {
    fail "only $count register clock pins found"
  }
  puts $file "clock_pins $count"
  close $file
  exit 0
}
if {[info exists ::env(SLEW_CHECK_ODB)]} {
  read_db $::env(SLEW_CHECK_ODB)
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [lindex $corner_rc(slow) 0]
  write_spef $::env(SLEW_CHECK_SPEF)
  read_slow
  read_spef -corner slow $::env(SLEW_CHECK_SPEF)
  set ::clock_tree_built 1
  read_constraints func
  set file [open $::env(SLEW_CHECK_OUT) w]
  foreach {pin slew} [slew_pins $threshold] {
    puts $file "slew $pin $slew"
  }
  # Nets that the extraction finds open: a driver whose loads are only partly annotated. (Drivers
  # without any annotation are listed apart by the timer and include unloaded macro outputs; sign-off
  # judges those.)
  tee -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
    fail "no count of partially annotated drivers in the timer's report"
  }
  set section [lindex [regexp -inline {partially unannotated drivers\.\n(.*)$} $annotation] 1]
  set drivers [regexp -all -inline -line {^ (\S+)$} $section]
  if {[llength $drivers] / 2 != $partial} {
    fail "read [expr {[llength $drivers] / 2}] of $partial partially annotated drivers"
  }
  foreach {line driver} $drivers {
    puts $file "open [get_full_name [get_nets -of_objects [get_pins $driver]]]"
  }
  # Pins over their Liberty capacitance limit at ss
  tee -variable report {report_check_types -max_capacitance -violators -no_line_splits -scenes slow -digits 4}
  set caps [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $report]
  if {[llength $caps] / 5 != [regexp -all -line {\(VIOLATED\)$} $report]} {
    fail "read [expr {[llength $caps] / 5}] of [regexp -all -line {\(VIOLATED\)$} $report] capacitance violators"
  }
  foreach {line pin limit cap slack} $caps {
    puts $file "cap $pin $cap"
  }
  puts $file [format "worst_setup %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  close $file
  exit 0
}

# Pins over the threshold on a database, from a check session: pin, slew
proc check_slews {odb label} {
  global build_dir stage threads parasitics_prefix
  set out $build_dir/logs/${stage}_$label.slews
  file delete $out
  set ::env(SLEW_CHECK_ODB) $odb
  set ::env(SLEW_CHECK_CORNER) slow
  set ::env(SLEW_CHECK_SPEF) ${parasitics_prefix}_${label}_slow.spef
  set ::env(SLEW_CHECK_OUT) $out
  set status [catch {exec openroad -exit -no_init -no_splash -threads $threads \
                       -log $build_dir/logs/${stage}_$label.log flow/correlator/slew_eco.tcl > /dev/null 2>@1} message]
  if {$status || ![file exists $out]} {
    fail "slew check $label failed, see $build_dir/logs/${stage}_$label.log: $message"
  }
  set ::env(SLEW_CHECK_CORNER) typical
  set ::env(SLEW_CHECK_SPEF) ${parasitics_prefix}_${label}_typical.spef
  set ::env(SLEW_CHECK_OUT) ${out}_typical
  file delete ${out}_typical
  set status [catch {exec openroad -exit -no_init -no_splash -threads $threads \
                       -log $build_dir/logs/${stage}_${label}_typical.log flow/correlator/slew_eco.tcl > /dev/null 2>@1} message]
  set ::env(SLEW_CHECK_CORNER) slow
  unset ::env(SLEW_CHECK_ODB) ::env(SLEW_CHECK_SPEF) ::env(SLEW_CHECK_OUT)
  if {$status || ![file exists ${out}_typical]} {
    fail "clock pin check $label failed, see $build_dir/logs/${stage}_${label}_typical.log: $message"
  }
  exec cat ${out}_typical >> $out
  set pins {}
  set opens {}
  set caps {}
  set clock_pins {}
  set clock_count ""
  set setup ""
  set file [open $out]
  while {[gets $file line] >= 0} {
    if {[regexp {^slew (\S+) (\S+)$} $line -> pin slew]} {
      lappend pins $pin $slew
    } elseif {[regexp {^clock (\S+) (\S+)$} $line -> pin slew]} {
      lappend clock_pins $pin $slew
    } elseif {[regexp {^clock_pins (\d+)$} $line -> clock_count]} {
    } elseif {[regexp {^open (\S+)$} $line -> net]} {
      lappend opens $net
    } elseif {[regexp {^cap (\S+) (\S+)$} $line -> pin cap]} {
      lappend caps $pin $cap
    } elseif {[regexp {^worst_setup (\S+)$} $line -> setup]} {
    } else {
      fail "unread line in $out: $line"
    }
  }
  close $file
  if {$setup eq "" || $clock_count eq ""} {
    fail "no worst setup slack or no clock pin count in $out"
  }
  return [list $pins $setup $opens $caps $clock_pins]
}

# The next larger drive of a cell (sky130_fd_sc_hd__xnor2_1 -> _2), with the same pins and not
# barred, or NULL
proc larger_master {master} {
  global dont_use
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} {
    return NULL
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  foreach larger {2 4 8 12 16} {
    if {$larger <= $size} continue
    set name $stem$larger
    set candidate [[ord::get_db] findMaster $name]
    if {$candidate eq "NULL"} continue
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred || [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
    return $candidate
  }
  return NULL
}

# Each try runs in a session of its own (route_session.tcl)
route_session_start $stage flow/correlator/slew_eco.tcl
lassign [check_slews $build_dir/5_route.odb before] pins setup opens caps clock_pins
set setup_before $setup
read_db $build_dir/5_route.odb
route_session_reopen
set block [ord::get_db_block]
read_slow
read_spef -corner slow ${parasitics_prefix}_before_slow.spef
set ::clock_tree_built 1
read_constraints func
set report [open $report_dir/${stage}.rpt w]
# Rounds of repair, each judged by a check session on its own routes. The first repairs every pin
# over the threshold; a later one only what sign-off would fail: a pin over the limit, an open net,
# a pin over its capacitance limit, a register clock pin over final_clock_pin_slew at tt.
set repair_round 0
while 1 {
  set heading [expr {$repair_round ? "After round $repair_round" : "Before repair"}]
  set over {}
  foreach {pin slew} $pins {
    if {$slew > $slew_limit} {
      lappend over $pin $slew
    }
  }
  puts $report "$heading: pins over $threshold ns of slew at ss on the routed block: [expr {[llength $pins] / 2}],\
                [expr {[llength $over] / 2}] of them over the limit of $slew_limit ns; worst setup at ss $setup ns"
  foreach {pin slew} $pins {
    puts $report [format "  %-70s %.4f" $pin $slew]
  }
  puts "$heading: pins over $threshold ns at ss: [expr {[llength $pins] / 2}]"
  puts $report "$heading: register clock pins over $final_clock_pin_slew ns at tt: [expr {[llength $clock_pins] / 2}]"
  foreach {pin slew} $clock_pins {
    puts $report [format "  %-70s %.4f" $pin $slew]
  }
  puts $report "$heading: open nets in the extraction: [llength $opens] [join $opens {, }]"
  puts $report "$heading: pins over their capacitance limit at ss: [expr {[llength $caps] / 2}]"
  foreach {pin cap} $caps {
    puts $report [format "  %-70s %.4f pF" $pin $cap]
  }
  flush $report
  if {$repair_round} {
    set pins $over
  }
  if {![llength $pins] && ![llength $opens] && ![llength $caps] && ![llength $clock_pins]} break
  if {$repair_round == $final_rounds} {
    fail "after $final_rounds rounds of repair: [expr {[llength $pins] / 2}] pins over the slew limit of $slew_limit ns\
          at ss $pins; open nets [join $opens {, }]; capacitance over the limit at $caps;\
          clock pins over $final_clock_pin_slew ns at tt at $clock_pins"
  }
  incr repair_round
  puts $report "Round $repair_round"
  # Nets of the pins, the macro pins' own limit aside
  set slew_nets {}
  foreach {name slew} $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "no pin $name in the timer"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} {
      fail "no net on $name"
    }
    # The SRAM pin drivers' nets are dont_touch and stay as placed
    if {[$net isDoNotTouch]} continue
    dict set slew_nets $net 1
  }
  # Register clock pins over final_clock_pin_slew at tt, by net; their nets are repaired as clock
  # nets over the threshold are (below)
  set clock_over {}
  foreach {name slew} $clock_pins {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
      fail "clock pin $name is on no clock net that this stage may change"
    }
    dict set slew_nets $net 1
    dict lappend clock_over $net $name
  }
  # A driver over its capacitance limit (an SRAM output with antenna diodes on its route, say) gets
  # one repeater beside it for all its loads; its net leaves the slew repair.
  set cap_nets {}
  foreach {name cap} $caps {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "no pin $name in the timer"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      fail "no net to repair on $name, or its net is dont_touch"
    }
    dict set cap_nets $net 1
    dict unset slew_nets $net
  }
  set open_nets {}
  foreach name $opens {
    set net [sta::sta_to_db_net [get_nets -quiet $name]]
    if {$net eq "NULL"} {
      fail "no net $name to route anew"
    }
    lappend open_nets $net
  }
  remove_fillers
  set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_placement_padding -masters $tie_master -left 1 -right 1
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

  # Groups and chains as in the ECO: the farthest load over the threshold with every load within
  # final_group_radius of it; one repeater for each final_chain_step of the distance from the driver
  # to the group's centre, spaced evenly between them. A clock net's groups are set apart (below).
  set changed_nets {}
  set repeaters {}
  set upsized 0
  set repeater_count_cap 0
  # An open net loses its wires, and one of its pins is disconnected and connected again, which
  # marks it for the incremental global route: the guides kept in the database can be older than the
  # net (after a try that stopped with DRT-1231, route_session.tcl), and a route from them can join
  # the driver to only some of the loads with no violation reported.
  foreach net $open_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    lappend changed_nets $net
    puts $report "open net [$net getName] routed anew from new global routes"
  }
  # One repeater beside each driver over its capacitance limit, just outside a macro's edge
  foreach net [dict keys $cap_nets] {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    lassign [$driver getAvgXY] found x y
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set row [dbu 2.72]
      set distances [list [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right \
                          [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top]
      switch [lindex [lsort -integer -stride 2 -index 0 $distances] 1] {
        left   { set x [expr {[$box xMin] - 2 * $row}] }
        right  { set x [expr {[$box xMax] + 2 * $row}] }
        bottom { set y [expr {[$box yMin] - $row}] }
        top    { set y [expr {[$box yMax] + $row}] }
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set pin [sta_pin [$iterm getName]]
      if {$pin ne "NULL"} {
        lappend loads $pin
      }
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $final_repeater -net [get_nets [$net getName]] \
                                       -load_pins $loads -location [list [microns $x] [microns $y]] \
                                       -buffer_name final_cap_ -net_name final_cap_net_]]
    lappend changed_nets $net [[$buffer findITerm X] getNet]
    incr repeater_count_cap
    puts $report [format "repeater %s (%s) at (%.0f, %.0f) beside %s for %d pins" [$buffer getName] \
                    $final_repeater [microns $x] [microns $y] [$driver getName] [llength $loads]]
  }
  foreach net [dict keys $slew_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "[$net getName] has no driver among cell pins"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      # An antenna diode goes with its group: left behind, it keeps the long route to the loads on
      # the driver's net
      if {$iterm eq $driver} continue
      set pin [sta_pin [$iterm getName]]
      if {$pin eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $pin $x $y [get_property $pin slew_max]]
    }
    if {![llength $loads]} {
      fail "[$net getName] has no load in the timer"
    }
    # A weak driver with one or two loads is slow at its own pin, and a repeater in front of the
    # loads only adds a larger input and makes the driver's own pin slower still. Such a driver gets
    # the next larger drive of its cell; where the kit has none, the net is left as it is and the
    # check after the route judges it.
    set worst 0.0
    foreach load $loads {
      set worst [expr {max($worst, [lindex $load 3])}]
    }
    set driver_pin [sta_pin [$driver getName]]
    if {[$net getSigType] eq "SIGNAL" && [llength $loads] <= 2 && $driver_pin ne "NULL"
        && [get_property $driver_pin slew_max] >= 0.9 * $worst} {
      set inst [$driver getInst]
      set old_master [[$inst getMaster] getName]
      set driver_slew [get_property $driver_pin slew_max]
      set bigger [larger_master [$inst getMaster]]
      if {$bigger eq "NULL"} {
        puts $report [format "left %s, its driver %s (%s) gives %.3f ns at its own pin and has no larger drive" \
                        [$net getName] [$inst getName] $old_master $driver_slew]
        continue
      }
      $inst swapMaster $bigger
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [$pin_net getSigType] in {SIGNAL CLOCK}} {
          lappend changed_nets $pin_net
        }
      }
      incr upsized
      puts $report [format "resized %s from %s to %s on %s: %.3f ns at its own pin, %.3f ns at the loads" \
                      [$inst getName] $old_master [$bigger getName] [$net getName] $driver_slew $worst]
      continue
    }
    # A clock net: the pins over (register clock pins over final_clock_pin_slew at tt, any load over
    # the threshold at ss) move in groups behind a clock buffer of their own at the group's centre;
    # a group is the worst pin left with every sink and diode of the net within
    # final_clock_group_radius of it. The net's other loads, clock buffers of the branches below
    # among them, keep their latency. A driver whose own pin is as slow as the pins over gets the
    # next larger drive of its cell instead, where the kit has one.
    if {[$net getSigType] eq "CLOCK"} {
      set over_names [expr {[dict exists $clock_over $net] ? [dict get $clock_over $net] : {}}]
      set clock_loads {}
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set pin [sta_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        set slew [get_property $pin slew_max]
        set name [get_full_name $pin]
        set is_over [expr {$slew > $threshold || $name in $over_names}]
        set movable [expr {[[$iterm getMTerm] getName] in {CLK clk0 clk1 DIODE} || $is_over}]
        lappend clock_loads [list $pin $x $y $slew $is_over $movable]
      }
      set over_loads [lsort -real -decreasing -index 3 [lsearch -all -inline -index 4 $clock_loads 1]]
      if {![llength $over_loads]} {
        fail "clock net [$net getName] has no load over in the timer"
      }
      set worst [lindex $over_loads 0 3]
      set driver_pin [sta_pin [$driver getName]]
      if {$driver_pin ne "NULL" && [get_property $driver_pin slew_max] >= 0.9 * $worst} {
        set inst [$driver getInst]
        set bigger [larger_master [$inst getMaster]]
        if {$bigger ne "NULL"} {
          set old_master [[$inst getMaster] getName]
          set driver_slew [get_property $driver_pin slew_max]
          $inst swapMaster $bigger
          $inst setPlacementStatus PLACED
          foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [$pin_net getSigType] in {SIGNAL CLOCK}} {
              lappend changed_nets $pin_net
            }
          }
          incr upsized
          puts $report [format "resized %s from %s to %s on clock net %s: %.3f ns at its own pin, %.3f ns at the loads at ss" \
                          [$inst getName] $old_master [$bigger getName] [$net getName] $driver_slew $worst]
          continue
        }
      }
      set radius [dbu $final_clock_group_radius]
      set taken {}
      foreach far $over_loads {
        lassign $far far_pin far_x far_y
        if {$far_pin in $taken} continue
        set group {}
        set sum_x 0
        set sum_y 0
        set group_worst 0.0
        foreach load $clock_loads {
          lassign $load pin x y slew is_over movable
          if {!$movable || $pin in $taken || abs($x - $far_x) + abs($y - $far_y) > $radius} continue
          lappend group $pin
          lappend taken $pin
          incr sum_x $x
          incr sum_y $y
          set group_worst [expr {max($group_worst, $slew)}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        lappend repeaters [list $net $group [list [list $x $y]] $group_worst]
      }
      continue
    }
    set radius [dbu $final_group_radius]
    set step [dbu $final_chain_step]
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
      set worst 0.0
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign $load pin x y slew
        if {abs($x - $far_x) + abs($y - $far_y) <= $radius} {
          lappend group $pin
          set worst [expr {max($worst, $slew)}]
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
      set places {}
      for {set k $count} {$k >= 1} {incr k -1} {
        lappend places [list [expr {$driver_x + ($centre_x - $driver_x) * $k / ($count + 1)}] \
                             [expr {$driver_y + ($centre_y - $driver_y) * $k / ($count + 1)}]]
      }
      lappend repeaters [list $net $group $places $worst]
    }
  }
  set repeater_count 0
  foreach entry $repeaters {
    lassign $entry net loads places worst
    set name [$net getName]
    set clock_net [expr {[$net getSigType] eq "CLOCK"}]
    set master [expr {$clock_net ? $clock_slew_buffer : $final_repeater}]
    set count [llength $loads]
    lappend changed_nets $net
    foreach place $places {
      lassign $place x y
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [get_nets $name] -load_pins $loads \
                                         -location [list [microns $x] [microns $y]] \
                                         -buffer_name final_slew_ -net_name final_slew_net_]]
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
      incr repeater_count
      puts $report [format "repeater %s (%s) at (%.0f, %.0f) on %s for %d pins at up to %.3f ns" [$buffer getName] \
                      $master [microns $x] [microns $y] $name $count $worst]
    }
  }
  flush $report
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  require_legal_placement $stage
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion -verbose
  file delete $report_dir/${stage}_drc.rpt
  detailed_route_session {*}$route_args
  for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route_session {*}$route_args
  }
  if {[check_antennas]} {
    fail "nets over the antenna rule after the repeaters and $round diode rounds"
  }
  puts $report "Repeaters: $repeater_count on [dict size $slew_nets] nets, drivers resized: $upsized, capacitance repeaters: $repeater_count_cap;\
                $round diode rounds after them"

  # A diode can take the free site that a tie cell keeps on each side (antenna_fill.tcl)
  set held {}
  set tie_places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tie_master} {
      dict set tie_places [$inst getName] [$inst getLocation]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved_ties 0
  foreach inst [$block getInsts] {
    if {![dict exists $tie_places [$inst getName]] || [dict get $tie_places [$inst getName]] eq [$inst getLocation]} continue
    incr moved_ties
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts $report "Tie cells moved clear of diodes: $moved_ties"
  if {$moved_ties} {
    global_connect
    detailed_route_session {*}$route_args
  }
  if {![file exists $report_dir/${stage}_drc.rpt]} {
    fail "detailed route wrote no DRC report"
  }
  set drc [exec cat $report_dir/${stage}_drc.rpt]
  if {[string trim $drc] ne ""} {
    fail "[llength [regexp -all -inline -line {^\s*violation type:} $drc]] routing violations after the repeaters,\
          see $report_dir/${stage}_drc.rpt"
  }
  filler_placement $fill_masters
  global_connect

  # The routed block extracted again in a check session
  write_db $build_dir/${stage}_edit.odb
  lassign [check_slews $build_dir/${stage}_edit.odb round$repair_round] pins setup opens caps clock_pins
  read_spef -corner slow ${parasitics_prefix}_round${repair_round}_slow.spef
}
puts $report "Rounds of repair: $repair_round; worst setup at ss $setup_before ns before, $setup ns after"
file delete $build_dir/${stage}_edit.odb
close $report
require_legal_placement $stage
require_power_grid $stage
check_antennas -report_file $report_dir/${stage}_antennas.rpt
write_stage $build_dir/$stage.odb
