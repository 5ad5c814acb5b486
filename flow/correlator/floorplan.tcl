# Correlator floorplan: outline, macro rows, keep-out, pins and taps
source flow/common.tcl
source flow/correlator/setup.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design $block_name
set_dont_use $dont_use
set block [ord::get_db_block]

# Areas from the synthesized netlist, for the sizing record
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set keepout_side [expr {$keepout_fraction * $die_height}]

# Sizing record, read back by the floorplan check
foreach {name value} [list cell_area $cell_area macro_area $macro_area target_utilization $target_utilization \
                        keepout_side $keepout_side] {
  odb::dbDoubleProperty_create $block floorplan_$name $value
}

# Macro rows
proc macros_matching {macros pattern} {
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Lowest bottom edge at or above y whose top edge lies on the SRAM grid, or highest at or below
proc sram_bottom {y height direction} {
  global sram_top_grid sram_top_offset
  set steps [expr {($y + $height - $sram_top_offset) / $sram_top_grid}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {$steps * $sram_top_grid + $sram_top_offset - $height}]
}

proc place_row {row x y} {
  global macro_channel
  foreach inst $row {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + [lindex [macro_size $inst] 0] + $macro_channel}]
  }
}

proc row_width {row} {
  global macro_channel
  set width [expr {-$macro_channel}]
  foreach inst $row {
    set width [expr {$width + [lindex [macro_size $inst] 0] + $macro_channel}]
  }
  return $width
}

set delay_lines [macros_matching $macros $delay_line_pattern]
set corner_turn [macros_matching $macros $corner_turn_pattern]
set accumulator [macros_matching $macros $accumulator_pattern]
if {[llength $delay_lines] != 4 || [llength $corner_turn] != 2 || [llength $accumulator] != 4 || [llength $macros] != 10} {
  fail "expected 4 delay lines, 2 corner-turn and 4 accumulator banks among [llength $macros] macros"
}

# Delay lines along the bottom from the west edge, clear of the keep-out
set delay_height [lindex [macro_size [lindex $delay_lines 0]] 1]
set delay_y [sram_bottom [expr {$core_bottom + $macro_edge_channel}] $delay_height up]
set delay_x [expr {$core_left + $macro_edge_channel}]
if {$delay_x + [row_width $delay_lines] + $macro_edge_channel > $die_width - $keepout_side} {
  fail "the delay-line row does not clear the keep-out"
}
place_row $delay_lines $delay_x $delay_y

# Accumulator banks along the top toward the east edge
set bank_height [lindex [macro_size [lindex $accumulator 0]] 1]
set accumulator_y [sram_bottom [expr {$core_top - $macro_edge_channel - $bank_height}] $bank_height down]
set accumulator_x [expr {$core_right - $macro_edge_channel - [row_width $accumulator]}]
place_row $accumulator $accumulator_x $accumulator_y

# Corner-turn banks at mid-width, halfway between the other rows
set lower_top [expr {$delay_y + $delay_height}]
set middle_y [expr {($lower_top + $accumulator_y - $bank_height) / 2.0}]
set corner_turn_y [sram_bottom $middle_y $bank_height up]
set corner_turn_x [expr {($core_left + $core_right - [row_width $corner_turn]) / 2.0}]
place_row $corner_turn $corner_turn_x $corner_turn_y
if {$corner_turn_y - $lower_top < $macro_channel || $accumulator_y - $corner_turn_y - $bank_height < $macro_channel} {
  fail "the logic tiers between the macro rows are narrower than a channel"
}

# Keep-out for the process monitor
# A hard placement blockage keeps cells out, the rows are cut back so that no tap or rail enters,
# and obstructions keep signal routing below met4 out.
set keepout_left [expr {$die_width - $keepout_side}]
set keepout [list [dbu $keepout_left] 0 [dbu $die_width] [dbu $keepout_side]]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $keepout_side] || [$box xMax] <= [dbu $keepout_left]} continue
  set name [$row getName]
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_count [expr {([dbu $keepout_left] - [lindex $origin 0]) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $site_count [$row_site getWidth]
}

# Taps, with rows cut around the macros
# The vertical halo keeps taps out of the gcell row that straddles the SRAM tops. Taps there left
# that row overflowed in global routing, which pushed a clock root net into a detour.
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x 2 \
  -halo_width_y [expr {$sram_top_grid - $sram_top_offset}]

# Soft blockages in the channels between macros of a row
# The placer otherwise fills these channels, and the routes from the macro pins then overflow at their mouths.
foreach row [list $delay_lines $corner_turn $accumulator] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set channel [odb::dbBlockage_create $block [$left_box xMax] \
      [expr {max([$left_box yMin], [$right_box yMin])}] [$right_box xMin] \
      [expr {min([$left_box yMax], [$right_box yMax])}]]
    $channel setSoft
  }
}

# Pins by side
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# The digitizer pins stay beside the bottom channel, where the capture logic sits. Spread up the
# whole delay-line row, their wires overflowed the channel west of u_delay_line0.
set west_low_top [expr {$delay_y + $digitizer_pin_reach}]
set middle [expr {$die_height / 2.0}]
set host_right [expr {$accumulator_x - $macro_channel}]
set east_bottom [expr {$keepout_side + $macro_edge_channel}]
set_io_pin_constraint -pin_names [port_names $pins_west_low] -region left:$core_bottom-$west_low_top
set_io_pin_constraint -pin_names [port_names $pins_west_middle] -region left:[expr {$middle - 30}]-[expr {$middle + 30}]
set_io_pin_constraint -pin_names [port_names $pins_north] -region top:$core_left-$host_right
set_io_pin_constraint -pin_names [port_names $pins_east] -region right:$east_bottom-$core_top
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Record
set record [open $report_dir/2_floorplan.rpt w]
puts $record [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $record [format "synthesized cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts $record [format "keep-out %.2f um square at the lower-right corner" $keepout_side]
foreach inst $macros {
  set box [$inst getBBox]
  puts $record [format "%-45s %-34s x %8.2f y %8.2f top %8.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box yMax]] [$inst getOrient]]
}
close $record
puts [exec cat $report_dir/2_floorplan.rpt]

write_stage $build_dir/2_1_floorplan.odb
