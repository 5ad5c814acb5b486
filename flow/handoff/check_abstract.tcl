# LEF abstract read back against the routed database: outline, pins by side and layer, keep-out
# HANDOFF_LEF names the abstract, by default the hand-off's own.
source flow/common.tcl
source flow/correlator/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)
set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff_dir/$block_name.lef"}]
if {![file exists $lef]} {
  fail "missing $lef"
}
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
tee -variable log [list read_lef $lef]
if {[regexp -line {^.*(WARNING|ERROR).*$} $log warning]} {
  fail "$lef: $warning"
}
set failed 0
proc result {pass item message} {
  global failed
  if {$pass} {
    puts "PASS $item $message"
  } else {
    puts "FAIL $item $message"
    incr failed
  }
}

# Macro and outline
set master "NULL"
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $block_name]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  fail "no macro $block_name in $lef"
}
set size [format "%.3f x %.3f um" [microns [$master getWidth]] [microns [$master getHeight]]]
result [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$master getType] eq "BLOCK"}] \
  outline "$size, class [$master getType], database [format "%.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]"

# Side and layers of a pin from its shapes
proc sides_and_layers {boxes} {
  global die
  set sides {}
  set layers {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      lappend layers $layer
    }
    set side over_block
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    }
    if {$side ni $sides} {
      lappend sides $side
    }
  }
  return [list [lsort $sides] [lsort $layers]]
}

# Pins
set database_pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set database_pins [$bterm getName] [list [$bterm getSigType] {*}[sides_and_layers $boxes]]
}
set abstract_pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set abstract_pins [$mterm getName] [list [$mterm getSigType] {*}[sides_and_layers $boxes]]
}
result [expr {[dict size $abstract_pins] == [dict size $database_pins]}] pins \
  "[dict size $abstract_pins] in the abstract, [dict size $database_pins] in the database"
set wrong 0
foreach name [lsort [dict keys [dict merge $database_pins $abstract_pins]]] {
  if {![dict exists $abstract_pins $name]} {
    result 0 "pin $name" "missing from the abstract"
    incr wrong
  } elseif {![dict exists $database_pins $name]} {
    result 0 "pin $name" "not in the database"
    incr wrong
  } elseif {[dict get $abstract_pins $name] ne [dict get $database_pins $name]} {
    lassign [dict get $database_pins $name] use sides layers
    lassign [dict get $abstract_pins $name] lef_use lef_sides lef_layers
    result 0 "pin $name" "$lef_use on $lef_sides, $lef_layers in the abstract; $use on $sides, $layers in the database"
    incr wrong
  }
}
if {!$wrong} {
  set sides {}
  dict for {name entry} $abstract_pins {
    dict incr sides "[lindex $entry 1] [lindex $entry 2]"
  }
  set summary {}
  dict for {key count} $sides {
    lappend summary "$count [lindex $key 0] on [join [lindex $key 1] /]"
  }
  result 1 pin_sides [join [lsort $summary] ", "]
}

# Obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}

# Keep-out: the hard placement blockage of the floorplan
set keepout "NULL"
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq "NULL"} {
  fail "no hard placement blockage for the keep-out in the database"
}
proc overlaps {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}
proc covers {boxes x y} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set keepout_text [format "%.2f um square at x %.2f" [microns [$keepout getDX]] [microns [$keepout xMin]]]
foreach layer {met1 met2 met3} {
  set blocking 0
  foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
    if {[overlaps $box $keepout]} {
      incr blocking
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer && [overlaps $box $keepout]} {
          incr blocking
        }
      }
    }
  }
  result [expr {$blocking == 0}] "keepout $layer" "$keepout_text, [expr {$blocking ? "$blocking shapes over it" : "open"}]"
}

# Coverage on a grid of points 1/64 of the block apart: met1 to met3 blocked outside the keep-out,
# met4 everywhere
set steps 64
foreach layer {met1 met2 met3 met4} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set open 0
  set points 0
  for {set i 0} {$i <= $steps} {incr i} {
    for {set j 0} {$j <= $steps} {incr j} {
      set x [expr {[$die xMin] + $i * [$die dx] / $steps}]
      set y [expr {[$die yMin] + $j * [$die dy] / $steps}]
      if {$layer ne "met4" && $x > [$keepout xMin] && $y < [$keepout yMax]} continue
      incr points
      if {![covers $boxes $x $y]} {
        incr open
      }
    }
  }
  result [expr {$open == 0}] "obstruction $layer" "$open of $points grid points open outside the keep-out"
}

# met5: the supply straps alone
set straps {}
foreach net [list $power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set extra 0
set met5 [expr {[dict exists $obstructions met5] ? [dict get $obstructions met5] : {}}]
foreach box $met5 {
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $straps} {
    incr extra
  }
}
result [expr {$extra == 0 && [llength $met5] == [llength $straps]}] "obstruction met5" \
  "[llength $met5] shapes, [llength $straps] straps in the database, $extra shapes off the straps"

if {$failed} {
  puts "FAIL abstract $lef: $failed items"
  exit 1
}
puts "PASS abstract $lef"
