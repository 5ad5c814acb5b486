# Floorplan targets of the correlator, held against any stage's database and the flow's settings.
# Usage: FLOORPLAN_ODB=build/correlator/6_final.odb FLOORPLAN_ROUTED=1 openroad -exit -no_init scripts/check_floorplan.tcl
source flow/correlator/setup.tcl
set frozen_width $die_width
set frozen_height $die_height

set failures 0
proc result {item passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# A few names out of a list, for the detail of a line
proc some {names {count 3}} {
  if {![llength $names]} { return "" }
  return " ([join [lrange $names 0 [expr {$count - 1}]] {, }])"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box left bottom right top} {
  return [expr {[um [$box xMax]] > $left && [um [$box xMin]] < $right \
                && [um [$box yMax]] > $bottom && [um [$box yMin]] < $top}]
}

proc covers {box left bottom right top} {
  return [expr {[um [$box xMin]] <= $left && [um [$box yMin]] <= $bottom \
                && [um [$box xMax]] >= $right && [um [$box yMax]] >= $top}]
}

if {![info exists ::env(FLOORPLAN_ODB)] || ![file exists $::env(FLOORPLAN_ODB)]} {
  puts "FAIL database              FLOORPLAN_ODB names no database"
  exit 1
}
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Keep-out square, from the die
set keepout_side [expr {$keepout_fraction * $die_height}]
set keepout_left [expr {[um [$die xMax]] - $keepout_side}]
set keepout_bottom [um [$die yMin]]
set keepout_right [um [$die xMax]]
set keepout_top [expr {$keepout_bottom + $keepout_side}]
set keepout_in_core [expr {max(0.0, $core_right - max($core_left, $keepout_left)) \
                           * max(0.0, min($core_top, $keepout_top) - $core_bottom)}]

# Areas
# Fill and decap cells are told by name as well as by LEF class, because the kit's decap cells are
# class CORE and sky130_ef_sc_hd__decap_12 is class BLOCK.
proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap|lpflow_decapkapwr)_\d+$} [$master getName]]}]
}

set macros {}
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set filler_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_filler $master]} {
    set filler_area [expr {$filler_area + $area}]
  } elseif {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set usable [expr {[um [$core dx]] * [um [$core dy]] - $keepout_in_core}]

# Routing state
# A database with global routes or any detailed wire is judged as routed, and so is every database
# when FLOORPLAN_ROUTED is 1. Signal nets of two or more pins without a detailed wire then fail the
# items that read wires, so that a global-route database never passes them.
set tech [ord::get_db_tech]
set met4_level [[$tech findLayer met4] getRoutingLevel]
set signal_nets 0
set wired_nets 0
set guided_nets 0
set unwired_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  } elseif {[llength [$net getGuides]]} {
    incr guided_nets
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} { lappend unwired_nets [$net getName] }
}
set routed [expr {$wired_nets > 0 || $guided_nets > 0
                  || ([info exists ::env(FLOORPLAN_ROUTED)] && $::env(FLOORPLAN_ROUTED) eq "1")}]
set wires_missing [expr {$routed && [llength $unwired_nets]}]
if {!$routed} {
  set routing_state "no routes yet"
} elseif {$wires_missing} {
  set routing_state [format "%d of %d signal nets without detailed wires%s" \
    [llength $unwired_nets] $signal_nets [some $unwired_nets 2]]
} else {
  set routing_state "$signal_nets signal nets routed"
}
puts "Routing state: $routing_state"

# Wire shapes
# Each shape of a signal wire is held against the keep-out below met4 and against the signal layers.
# A via counts on both of its layers.
proc shape_levels {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
  }
  set level [[$shape getTechLayer] getRoutingLevel]
  return [list $level $level]
}

set keepout_signal_shapes 0
set keepout_signal_nets {}
set high_shapes 0
set high_nets {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lassign [shape_levels $shape] bottom top
      if {$top > $met4_level} {
        incr high_shapes
        if {[$net getName] ni $high_nets} { lappend high_nets [$net getName] }
      }
      if {$bottom < $met4_level && [overlaps $shape $keepout_left $keepout_bottom $keepout_right $keepout_top]} {
        incr keepout_signal_shapes
        if {[$net getName] ni $keepout_signal_nets} { lappend keepout_signal_nets [$net getName] }
      }
    }
  }
}

# Special wires of the grid, on every stage
set keepout_special_shapes 0
set keepout_special_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] < $met4_level
          && [overlaps $box $keepout_left $keepout_bottom $keepout_right $keepout_top]} {
        incr keepout_special_shapes
        if {[$layer getName] ni $keepout_special_layers} { lappend keepout_special_layers [$layer getName] }
      }
    }
  }
}

# Utilization
# The outline is sized for 46% on the routed block, and a figure that rounds to 46% meets it. Before
# routing the outline is provisional, so the placed figure keeps the two points of the sizing record.
set measured [expr {($cell_area + $tap_area + $macro_area) / $usable}]
if {$routed} {
  set utilization_met [expr {round(1000.0 * $measured) >= 455 && round(1000.0 * $measured) < 465}]
  set utilization_rule "routed, target 46% rounded"
} else {
  set utilization_met [expr {$measured <= $target_utilization + 0.02}]
  set utilization_rule "before routing, at most 48%"
}
result utilization [expr {$utilization_met && $target_utilization == 0.46}] \
  [format "%.2f%% %s: cells %.0f um2, taps %.0f, macros %.0f, over %.0f um2 (fill and decap %.0f um2 not counted)" \
    [expr {100 * $measured}] $utilization_rule $cell_area $tap_area $macro_area $usable $filler_area]

# Outline
# The die is fixed at RTL freeze. The floorplan snaps the core to whole rows (2.72 um) and sites, so
# the ratio is held to 1.5 within 0.005, which takes in the snapping and no real error.
set ratio [expr {$die_width / $die_height}]
set frozen_die [expr {abs($die_width - $frozen_width) < 0.005 && abs($die_height - $frozen_height) < 0.005}]
result outline [expr {$frozen_die && abs($ratio - 1.5) <= 0.005 && $aspect_ratio == 1.5}] \
  [format "%.2f x %.2f um (frozen %.2f x %.2f), ratio %.4f, 1.5 within 0.005" \
    $die_width $die_height $frozen_width $frozen_height $ratio]

# Keep-out
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout_left $keepout_bottom $keepout_right $keepout_top]} {
    set blocked 1
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout_left $keepout_bottom $keepout_right $keepout_top]} {
    lappend intruders [$inst getName]
  }
}
set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_left $keepout_bottom $keepout_right $keepout_top]} {
    incr rows
  }
}
set unblocked {}
foreach layer_name {li1 met1 met2 met3} {
  set found 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name
        && [covers [$obstruction getBBox] $keepout_left $keepout_bottom $keepout_right $keepout_top]} {
      set found 1
    }
  }
  if {!$found} { lappend unblocked $layer_name }
}
result keepout [expr {$blocked && ![llength $intruders] && !$rows && ![llength $unblocked] && $keepout_fraction == 0.25
                       && !$keepout_special_shapes && !$keepout_signal_shapes && !$wires_missing}] \
  [format "%.2f um square: placement blockage %s, %d cells%s, %d rows, routing unblocked on {%s}, %d grid shapes below met4%s, %d signal shapes below met4%s, %s" \
    $keepout_side [expr {$blocked ? "present" : "missing"}] [llength $intruders] [some $intruders] $rows [join $unblocked] \
    $keepout_special_shapes [some $keepout_special_layers] $keepout_signal_shapes [some $keepout_signal_nets] $routing_state]

# Pin sides
proc pin_side {bterm} {
  global block
  set box [$bterm getBBox]
  set die [$block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set interfaces [list \
  digitizer $pins_west_low west 0 $die_height \
  core $pins_west_middle west [expr {$die_height / 3.0}] [expr {2.0 * $die_height / 3.0}] \
  host $pins_north north 0 $die_height \
  test $pins_east east $keepout_top $die_height]
foreach {interface patterns side low high} $interfaces {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    incr count
    set y [expr {([um [[$bterm getBBox] yMin]] + [um [[$bterm getBBox] yMax]]) / 2.0}]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [pin_side $bterm] ne $side || $y < $low || $y > $high} {
      lappend misplaced $name
    }
  }
  result pins_$interface [expr {$count > 0 && ![llength $misplaced]}] \
    "$count ports on the $side edge, [llength $misplaced] elsewhere [lrange $misplaced 0 3]"
}

# Macros
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ne "R0"} { lappend turned [$inst getName] }
}
result macro_orientation [expr {[llength $macros] == 10 && ![llength $turned]}] \
  "[llength $macros] macros, [llength $turned] not R0 [lrange $turned 0 2]"

set closest 1e9
set closest_pair ""
foreach first $macros {
  set a [$first getBBox]
  foreach gap [list [expr {[um [$a xMin]] - $core_left}] [expr {$core_right - [um [$a xMax]]}] \
                 [expr {[um [$a yMin]] - $core_bottom}] [expr {$core_top - [um [$a yMax]]}]] {
    if {$gap < $closest} { set closest $gap; set closest_pair "[$first getName] to the core edge" }
  }
  foreach second $macros {
    if {$first eq $second} continue
    set b [$second getBBox]
    set gap [expr {max([um [$b xMin]] - [um [$a xMax]], [um [$a xMin]] - [um [$b xMax]], \
                       [um [$b yMin]] - [um [$a yMax]], [um [$a yMin]] - [um [$b yMax]])}]
    if {$gap < $closest} { set closest $gap; set closest_pair "[$first getName] to [$second getName]" }
  }
}
result macro_spacing [expr {$closest >= 50.0 && $macro_channel >= 50.0 && $macro_edge_channel >= 50.0}] \
  [format "closest %.2f um, %s" $closest $closest_pair]

# Signal layers
set max_level [$block getMaxRoutingLayer]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $met4_level} { lappend high_pins [$bterm getName] }
    }
  }
}
result signal_layers [expr {$signal_top_layer eq "met4" && $max_level == $met4_level && ![llength $high_pins]
                            && !$high_shapes && !$wires_missing}] \
  [format "routing limit %s in the database, %s in the flow, %d pins and %d wire shapes above met4%s, %s" \
    [expr {$max_level > 0 ? [[$tech findRoutingLayer $max_level] getName] : "unset"}] $signal_top_layer \
    [llength $high_pins] $high_shapes [some [concat $high_pins $high_nets]] $routing_state]

# Scan chains
# Each chain is traced from its scan input through buffers to scan flip-flop SCD pins, one Q at a
# time, until it reaches its scan output.
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_\d+$} [[$inst getMaster] getName]]
}

proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[regexp {__(df|dl|edf)[a-z]*_\d+$} $master] && ![string match *dlygate* $master] \
              && ![string match *dlymetal* $master] && ![string match *dlclkp* $master]} {
    lappend plain_flops [$inst getName]
  }
}
set lengths {}
set broken {}
set sync_ends {}
set on_chains 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend broken "chain $chain after $length flops: [llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends on $object" }
      break
    }
    incr length
    set last $object
    if {$length > $scan_flops} {
      lappend broken "chain $chain loops"
      break
    }
    set net "NULL"
    foreach pin {Q Q_N} {
      set iterm [$object findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet]; break }
    }
    if {$net eq "NULL"} {
      lappend broken "chain $chain stops at [$object getName]"
      break
    }
  }
  if {$last ne "" && [regexp {(^|/)stage\[0\](\$|$)} [$last getName]]} {
    lappend sync_ends [$last getName]
  }
  lappend lengths $length
  incr on_chains $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result scan_chains [expr {$scan_chain_count == 8 && [llength $lengths] == 8 && ![llength $broken] \
                          && $spread <= 1 && $on_chains == $scan_flops && $scan_flops > 0 \
                          && ![llength $plain_flops] && ![llength $sync_ends]}] \
  [format "%d chains of {%s}, %d of %d scan flops, %d plain flops, %d synchronizer ends%s" \
    [llength $lengths] [join $lengths] $on_chains $scan_flops [llength $plain_flops] [llength $sync_ends] \
    [expr {[llength $broken] ? ", [lrange $broken 0 2]" : ""}]]

if {$failures} {
  puts "$failures floorplan targets missed"
  exit 1
}
puts "All floorplan targets met"
