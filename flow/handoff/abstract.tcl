# LEF abstract of the routed block, with the process-monitor keep-out left open below met4
source flow/common.tcl
source flow/correlator/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $threads
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]

# Keep-out from the one hard placement blockage, which the floorplan placed with its routing obstructions
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
if {[llength $hard] != 1} {
  fail "expected one hard placement blockage for the keep-out, found [llength $hard]"
}
set keepout [lindex $hard 0]
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] &&
      [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
    lappend keepout_layers [[$box getTechLayer] getName]
  }
}
foreach layer {met1 met2 met3} {
  if {$layer ni $keepout_layers} {
    fail "the keep-out has no routing obstruction on $layer"
  }
}
set open_left [microns [$keepout xMin]]
set open_top [microns [$keepout yMax]]
if {[$keepout xMax] != [$die xMax] || [$keepout yMin] != [$die yMin]} {
  fail "the keep-out is not at the lower-right corner"
}

proc rect {box} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

set lef $handoff_dir/$block_name.lef
set file [open $lef.tmp w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $file "MACRO $block_name"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  FOREIGN $block_name 0 0 ;"
puts $file [format "  SIZE %.3f BY %.3f ;" $width $height]

# Pins, the supplies on their met5 straps
set names {}
foreach bterm [$block getBTerms] {
  lappend names [$bterm getName]
}
foreach name [lsort $names] {
  set bterm [$block findBTerm $name]
  set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND} [$bterm getSigType]]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shapes"
  }
  puts $file "  PIN $name"
  puts $file "    DIRECTION $direction ;"
  puts $file "    USE $use ;"
  puts $file "    PORT"
  set current ""
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ne $current} {
      puts $file "      LAYER $layer ;"
      set current $layer
    }
    puts $file "        [rect $box]"
  }
  puts $file "    END"
  puts $file "  END $name"
}

# Obstructions: the block on li1 to met3 less the keep-out, the whole block on met4, and the
# supply straps alone on met5, which otherwise belongs to the chip
puts $file "  OBS"
foreach layer {li1 met1 met2 met3} {
  puts $file "    LAYER $layer ;"
  puts $file [format "      RECT 0.000 %.3f %.3f %.3f ;" $open_top $width $height]
  puts $file [format "      RECT 0.000 0.000 %.3f %.3f ;" $open_left $open_top]
}
puts $file "    LAYER met4 ;"
puts $file [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
set straps 0
puts $file "    LAYER met5 ;"
foreach net [list $power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      puts $file "      [rect $box]"
      incr straps
    }
  }
}
if {!$straps} {
  fail "no met5 straps found"
}
puts $file "  END"
puts $file "END $block_name\n\nEND LIBRARY"
close $file
file rename -force $lef.tmp $lef
puts [format "Wrote %s: %.2f x %.2f um, %d pins, %d met5 straps, keep-out %.2f um open on li1 to met3" \
  $lef $width $height [llength [$block getBTerms]] $straps [expr {$width - $open_left}]]
