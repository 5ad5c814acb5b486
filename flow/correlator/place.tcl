# Correlator placement: scan flip-flops and chains, global placement, electrical repair, legalization
source flow/common.tcl
source flow/scan_flops.tcl
source flow/correlator/setup.tcl
load_stage $build_dir/2_2_pdn.odb func

# Scan flip-flops before anything is timed
replace_scan_flops $scan_enable_port
global_connect

# Clock gates beside their port registers
# The placer sets a clock gate beside the logic that makes its enable, and a register beside its
# data. In the clean rebuild of 9c5baf4 the register file's four telescope delay gates sat 1.3 mm
# above nine of their ten shadow registers (port registers of clk_fab at the bottom edge); the tree
# builder then put each gate half-way down, and its subtree ran 640 um down to those nine and
# 830 um up to the tenth, with leaf slews up to 0.79 ns at ss after extraction and the registers
# 0.92 ns after the clock's mean. A gate with port registers among at most max_sinks registers
# moves to its registers' median, and each of its port registers farther than the reach from that
# median joins it, so that the gate's subtree stays short; the enable and data nets that grow
# long are signal nets, buffered by the electrical repair that follows.
proc gather_port_gates {max_sinks reach report} {
  set port_insts {}
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    dict set port_insts [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
  set record [open $report w]
  set gates 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set ports {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst || [$iterm isOutputSignal]} continue
      lappend sinks [$iterm getInst]
      if {[dict exists $port_insts [$iterm getInst]]} {
        lappend ports [$iterm getInst]
      }
    }
    if {![llength $ports] || [llength $sinks] > $max_sinks} continue
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set middle [expr {[llength $sinks] / 2}]
    set mx [lindex [lsort -integer $xs] $middle]
    set my [lindex [lsort -integer $ys] $middle]
    set limit [expr {int($reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set moves {}
    foreach candidate [concat [list $inst] $ports] {
      lassign [$candidate getLocation] x y
      if {abs($x - $mx) + abs($y - $my) > $limit} {
        lappend moves [list $candidate $x $y]
      }
    }
    if {![llength $moves]} continue
    incr gates
    puts $record [format "%s: %d registers, %d port registers, median (%.1f, %.1f) um" [$inst getName] \
      [llength $sinks] [llength $ports] [expr {$mx / 1000.0}] [expr {$my / 1000.0}]]
    foreach move $moves {
      lassign $move candidate x y
      $candidate setLocation $mx $my
      $candidate setPlacementStatus PLACED
      incr moved
      puts $record [format "  %s from (%.1f, %.1f) um" [$candidate getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  puts $record "$gates gates, $moved cells moved"
  close $record
  puts "Port register gates gathered: $gates gates, $moved cells moved"
}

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
gather_port_gates $port_gate_max_sinks $port_tap_reach $report_dir/3_place_port_gates.rpt

# SRAM address and mask drivers
# Every such pin that logic drives gets its own chain of sram_pin_stages, set in the rows just
# outside the macro edge that holds the pin, last stage nearest. The last two stages and every net
# after the first are dont_touch, so that no repair resizes, removes or buffers them. The first
# stage stays free, because the resizer stops (RSZ-3006) when it must buffer in front of a
# dont_touch load. Pins tied to a constant keep their tie cell.
set block [ord::get_db_block]
set record [open $report_dir/3_place_sram_pins.rpt w]
set chains 0
set tied 0
set held_stages {}
set held_nets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp $sram_pin_pattern $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$macro getName]/$pin_name is unconnected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $tie_master} {
      puts $record "[$macro getName]/$pin_name tied"
      incr tied
      continue
    }

    # Side of the macro that holds the pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distances [list [expr {$pin_x - [$box xMin]}] left [expr {[$box xMax] - $pin_x}] right \
                        [expr {$pin_y - [$box yMin]}] bottom [expr {[$box yMax] - $pin_y}] top]
    set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]

    # Chain from the logic's net to the pin
    $iterm disconnect
    set input $net
    set stages {}
    foreach master_name $sram_pin_stages stage {buffer inverter driver} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] sram_pin_${stage}_$chains]
      set output [odb::dbNet_create $block sram_pin_${stage}_net_$chains]
      [$inst findITerm A] connect $input
      [$inst getFirstOutput] connect $output
      lappend stages $inst
      set input $output
    }
    $iterm connect $input
    lappend held_stages {*}[lrange $stages 1 end]
    foreach inst $stages {
      lappend held_nets [[$inst getFirstOutput] getNet]
    }

    # Positions outward from the pin, last stage first; the legalizer takes them into rows
    set row_height [[[lindex $stages 0] getMaster] getHeight]
    set x $pin_x
    set y $pin_y
    switch $side {
      left   { set x [$box xMin] }
      right  { set x [$box xMax] }
      bottom { set y [$box yMin] }
      top    { set y [$box yMax] }
    }
    foreach inst [lreverse $stages] {
      set width [[$inst getMaster] getWidth]
      switch $side {
        left   { set x [expr {$x - $width}]; $inst setLocation $x [expr {$pin_y - $row_height / 2}] }
        right  { $inst setLocation $x [expr {$pin_y - $row_height / 2}]; set x [expr {$x + $width}] }
        bottom { set y [expr {$y - $row_height}]; $inst setLocation [expr {$pin_x - $width / 2}] $y }
        top    { $inst setLocation [expr {$pin_x - $width / 2}] $y; set y [expr {$y + $row_height}] }
      }
      $inst setPlacementStatus PLACED
    }
    puts $record [format "%s/%s %s %s (%.2f, %.2f) um" [$macro getName] $pin_name $side \
      [[lindex $stages end] getName] [microns $pin_x] [microns $pin_y]]
    incr chains
  }
}
puts $record "$chains pins driven, $tied tied"
close $record
puts "SRAM pin drivers: $chains pins driven, $tied tied"
# global_connect skips dont_touch cells, so the supplies are joined first
global_connect
foreach inst $held_stages {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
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
