# Correlator antenna repair on the detailed routes, then fill
source flow/common.tcl
source flow/correlator/setup.tcl
source flow/correlator/droute_retry.tcl
set_thread_count $threads
read_db $build_dir/5_3_eco.odb
read_libraries
set_dont_use $dont_use
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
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
  detailed_route_again {*}$route_args
}
set diodes_after [count_diodes]
puts "Antenna repair after the ECO: $round rounds, diodes $diodes_before -> $diodes_after"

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
  detailed_route_again {*}$route_args
}

# Fill cells close the rows after routing
filler_placement $fill_masters
global_connect
require_legal_placement 5_route
require_power_grid 5_route
check_antennas -report_file $report_dir/5_route_antennas.rpt
write_stage $build_dir/5_route.odb
