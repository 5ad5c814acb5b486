# Correlator antenna repair on the detailed routes, then fill
source flow/common.tcl
source flow/correlator/setup.tcl
source flow/correlator/route_session.tcl
set_thread_count $threads
# Each try runs in a session of its own (route_session.tcl)
route_session_start 5_4_route flow/correlator/antenna_fill.tcl
read_db $build_dir/5_3_eco.odb
route_session_reopen
read_libraries
set_dont_use $dont_use
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
# The buffer that goes beside a macro input whose route the diodes do not bring under the rule
set antenna_buffer sky130_fd_sc_hd__buf_4
# A net without a macro input that the diode rounds leave over the rule takes a diode beside each
# of its input pins, up to this many pins
set antenna_extra_diode_pins 16
set route_args [list -output_drc $report_dir/5_3_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]

# Antennas are repaired on the detailed routes rather than on the global routes: a repair there
# reroutes until no overflow is left, which the SRAM edges never allow. The SRAM inputs carry their
# gate area in the run-time views. The ECO stage repairs them before it times the block; what its
# new routes break is repaired here. Each round places diodes on the routed nets and routes the
# changes again. Diodes added here come after the ECO's slew repair, so the log counts them.
set_placement_padding -masters $tie_master -left 1 -right 1
proc count_diodes {} {
  global antenna_diode
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_diode} { incr count }
  }
  return $count
}
set diodes_before [count_diodes]
for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route_session {*}$route_args
}
set diodes_after [count_diodes]
puts "Antenna repair after the ECO: $round rounds, diodes $diodes_before -> $diodes_after"

# Diodes raise a layer's allowed ratio only up to the rule's last step. In the clean rebuild of
# bd9d4a0 a met3 route into an SRAM address pin stood at a ratio of 13,239 against 12,189 with its
# diodes after five rounds, and the stage went on. A net still over the rule gets a buffer beside
# each macro input on it, which leaves that pin a short route of its own, and its diode rounds run
# again. A net over the rule after that stops the flow.
# A stop here keeps the routed database for a look at the nets left (5_4_antenna_stopped.odb)
proc antenna_stop {message} {
  global build_dir
  write_db $build_dir/5_4_antenna_stopped.odb
  fail $message
}
proc antenna_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    # The checker takes the net's name
    if {[ant::check_net_violation [$net getName]]} {
      lappend found $net
    }
  }
  return $found
}
# The rounds end on a route, so the check runs once more here
set violations [check_antennas]
set nets [antenna_nets]
if {$violations && ![llength $nets]} {
  antenna_stop "check_antennas found $violations nets over the rule, the check by net none"
}
set antenna_buffers 0
set antenna_extra_diodes 0
if {[llength $nets]} {
  puts "Nets over the antenna rule after the diode rounds: [join [lmap net $nets {$net getName}] {, }]"
  set block [ord::get_db_block]
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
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
  set changed_nets {}
  foreach net $nets {
    set macro_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
      }
    }
    lappend changed_nets $net
    if {![llength $macro_pins]} {
      # A net without a macro input gets a diode of the flow's own beside each of its input pins,
      # since the repair adds none to a net that already has diodes (GRT-0243). In the sixth full
      # run a clock sink leaf with 7 register clock pins was left over the rule this way.
      set inputs {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
          lappend inputs $iterm
        }
      }
      if {![llength $inputs] || [llength $inputs] > $antenna_extra_diode_pins} {
        antenna_stop "[$net getName] is over the antenna rule after $round rounds, has no macro input and\
                      [llength $inputs] input pins"
      }
      set diode_master [[ord::get_db] findMaster $antenna_diode]
      foreach iterm $inputs {
        incr antenna_extra_diodes
        set diode [odb::dbInst_create $block $diode_master antenna_extra_diode_$antenna_extra_diodes]
        lassign [$iterm getAvgXY] found x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        puts "Diode [$diode getName] beside [$iterm getName] on [$net getName]"
      }
      continue
    }
    foreach iterm $macro_pins {
      lassign [$iterm getAvgXY] found x y
      set pin [sta_pin [$iterm getName]]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $antenna_buffer -net [get_nets [$net getName]] \
                                         -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
                                         -buffer_name antenna_buffer_ -net_name antenna_net_]]
      lappend changed_nets [[$buffer findITerm X] getNet]
      incr antenna_buffers
      puts "Buffer [$buffer getName] ($antenna_buffer) beside [$iterm getName] on [$net getName]"
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion -verbose
  detailed_route_session {*}$route_args
  for {set extra 0} {$extra < $antenna_iterations && [check_antennas]} {incr extra} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route_session {*}$route_args
  }
  set nets [antenna_nets]
  if {[llength $nets]} {
    antenna_stop "[llength $nets] nets over the antenna rule after $antenna_buffers buffers and $antenna_extra_diodes\
                  own diodes: [join [lmap net $nets {$net getName}] {, }]"
  }
  puts "Antenna buffers: $antenna_buffers, own diodes: $antenna_extra_diodes, then $extra more diode rounds;\
        diodes [count_diodes]"
}

# A diode can take the free site that a tie cell keeps on each side. Such ties move clear, with
# everything else held, and their nets are routed again.
set block [ord::get_db_block]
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
puts "Tie cells moved clear of diodes: $moved_ties"
if {$moved_ties} {
  global_connect
  detailed_route_session {*}$route_args
}

# Fill cells close the rows after routing
filler_placement $fill_masters
global_connect
require_legal_placement 5_route
require_power_grid 5_route
check_antennas -report_file $report_dir/5_route_antennas.rpt
write_stage $build_dir/5_route.odb
