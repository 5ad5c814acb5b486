# Flow procedures shared by the stages

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The timer's pin for a database pin name. The database keeps the escapes of a divider or bracket
# that is part of a name (clkbuf_0_u_register_file\/g_telescope\[0\].delay_clk/X). The timer finds
# every pin of the third full run by that name, while the name stripped of its escapes missed 6,330
# pins, all on tree buffers below clock gates.
proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {\\ ""} $name]]
  }
  return $pin
}

proc fail {message} {
  puts stderr "FLOW FAILED: $message"
  exit 1
}

# Liberty for every corner; the SRAM views are typical-only and serve both
proc read_libraries {} {
  global corners corner_lib macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $corner_lib($corner)
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire RC per corner from the PDK's extraction rules. A wire on each layer is taken at its
# minimum width over the layer below and under the layer above, with the given number of
# neighbours on the adjacent tracks. The resistance comes from the RESOVER table, which the
# extractor uses: the column beside the capacitance is half of it, and wires estimated with that
# read 0.23 ns of hold too much at tt against sign-off's extraction in the rebuild of 51dcd55.
proc set_rules_rc {corner rules neighbours} {
  set tables {}
  set table ""
  set file [open $rules]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "Metal" && [lindex $words 2] eq "RESOVER" && [lindex $words 3] eq "0"} {
      set table [list [lindex $words 1] RESOVER]
      dict set tables $table {}
    } elseif {[lindex $words 0] eq "Metal" && [string is integer -strict [lindex $words 3]]} {
      set table [lrange $words 1 end]
      dict set tables $table {}
    } elseif {[lindex $words 0] eq "END"} {
      set table ""
    } elseif {$table ne "" && [string is double -strict [lindex $words 0]] && [llength $words] == 4} {
      dict lappend tables $table $words
    }
  }
  close $file

  set tech [ord::get_db_tech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    set name [$layer getName]
    if {$level < 2} continue
    set width [microns [$layer getWidth]]
    set spacing [expr {[microns [$layer getPitch]] - $width}]
    set key [list $level OVER [expr {$level - 1}] UNDER [expr {$level + 1}]]
    if {![dict exists $tables $key]} {
      set key [list $level OVER [expr {$level - 1}]]
    }
    set rows [lsort -real -index 0 [dict get $tables $key]]
    set below [lindex $rows 0]
    set above [lindex $rows end]
    foreach row $rows {
      if {[lindex $row 0] <= $spacing} { set below $row }
      if {[lindex $row 0] >= $spacing} { set above $row; break }
    }
    set span [expr {[lindex $above 0] - [lindex $below 0]}]
    set fraction [expr {$span > 0 ? ($spacing - [lindex $below 0]) / $span : 0.0}]
    set values {}
    foreach column {1 2 3} {
      set low [lindex $below $column]
      lappend values [expr {$low + $fraction * ([lindex $above $column] - $low)}]
    }
    lassign $values coupling ground
    set resistance [lindex [dict get $tables [list $level RESOVER]] 0 3]
    set capacitance [expr {$ground + $neighbours * $coupling}]
    set_layer_rc -corner $corner -layer $name -resistance $resistance -capacitance $capacitance
    puts [format "RC %s %s: %.4g kohm/um, %.4g pF/um" $corner $name $resistance $capacitance]
  }
  set_wire_rc -corner $corner -signal -layers {met2 met3}
  set_wire_rc -corner $corner -clock -layers {met3 met4}
}

proc set_parasitic_models {} {
  global platform_dir corners corner_rc cut_resistance
  source $platform_dir/setRC.tcl
  foreach corner $corners {
    set_rules_rc $corner {*}$corner_rc($corner)
    foreach {via ohms} $cut_resistance {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# Constraints of one mode; a warning while reading means an object that matches nothing
proc read_constraints {mode} {
  global sdc_file
  set ::env(SIGNOFF_MODE) $mode
  tee -variable log [list read_sdc $sdc_file]
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
  if {[llength $warnings]} {
    fail "$sdc_file in mode $mode:\n[join $warnings \n]"
  }
}

# Once the tree is built, the port budgets read the registers' clock arrival, so the wires are
# estimated before the constraints are read.
proc load_stage {odb mode} {
  global threads dont_use
  set_thread_count $threads
  read_db $odb
  read_libraries
  set_dont_use $dont_use
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_parasitic_models
    estimate_parasitics -placement
    read_constraints $mode
  } else {
    read_constraints $mode
    set_parasitic_models
  }
}

proc write_stage {odb} {
  write_db $odb
  puts "Wrote $odb"
}

# Every endpoint constrained and every clock reaching its registers
proc require_constrained {stage mode} {
  global report_dir
  set checks {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  tee -variable log [list check_setup -verbose {*}$checks]
  set file [open $report_dir/${stage}_check_setup_$mode.rpt w]
  puts $file $log
  close $file
  if {[string trim $log] ne ""} {
    fail "check_setup in mode $mode found problems, see $report_dir/${stage}_check_setup_$mode.rpt"
  }
}

proc require_legal_placement {stage} {
  global report_dir
  if {[catch {check_placement -verbose -report_file_name $report_dir/${stage}_placement.rpt} message]} {
    fail "illegal placement: $message"
  }
}

proc require_power_grid {stage args} {
  global report_dir power_net ground_net
  foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $report_dir/${stage}_grid_$net.rpt {*}$args} message]} {
      fail "power grid $net: $message"
    }
  }
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected]} {
    fail "[llength $unconnected] supply pins unconnected, for example [lrange $unconnected 0 4]"
  }
}

# Slack, worst paths and electrical limits of one stage
proc report_stage_timing {stage} {
  global report_dir sram_masters
  set prefix $report_dir/$stage
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > ${prefix}_setup.rpt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > ${prefix}_setup_endpoints.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

  set summary [open ${prefix}_summary.rpt w]
  foreach side {max min} {
    puts $summary [format "%s worst slack %.3f ns, total negative slack %.3f ns" \
      [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  puts $summary "SRAM input pin slew, worst at each pin group:"
  foreach master $sram_masters {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    foreach group {addr0 wmask0 addr1 csb0 csb1 din0} {
      set pins [get_pins -quiet -of_objects [get_cells $names] -filter "name =~ $group*"]
      if {![llength $pins]} {
        fail "no $group pins found on $master"
      }
      set worst 0.0
      set worst_pin ""
      foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
      }
      puts $summary [format "  %s %-7s %.3f ns at %s" $master $group $worst $worst_pin]
    }
  }
  close $summary
  puts [exec cat ${prefix}_summary.rpt]
}

# High-fanout nets split by place
# The resizer rebuilds a net's parasitics after each buffer it adds, which on nets of a thousand
# sinks and more (the scan enable, resets, enables of wide registers) took longer than placement.
# Sinks of such a net are grouped by bins of the die, with one buffer at the centre of each group,
# so that the resizer only buffers the trunk. Clock nets are left to the tree.
proc split_high_fanout_nets {threshold buffer_master bin_size} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set bin [dbu $bin_size]
  set split 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $threshold} continue
    set groups {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(CLK|CLK_N|clk0|clk1)$} [[$iterm getMTerm] getName]]} { set clock 1; break }
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups [expr {$x / $bin}],[expr {$y / $bin}] [list $iterm $x $y]
    }
    if {$clock || [dict size $groups] < 2} continue
    set name [$net getName]
    set index 0
    dict for {key sinks} $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set buffer [odb::dbInst_create $block $master fanout_buffer_${split}_$index]
      $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block fanout_net_${split}_$index]
      foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      incr index
    }
    puts "Split $name over $index buffers"
    incr split
    incr buffers $index
  }
  puts "Split $split high-fanout nets over $buffers buffers"
}

# Slews that the resizer leaves
# repair_design skips drivers that the timer has not levelized, which left Booth select nets of
# the FFT twiddle multipliers at a 5.7 ns slew. Each driver still over the limit gets its strongest
# size, and if that is not enough its loads are split over buffers in bins of the die.
proc repair_stray_slews {limit buffer_master bin_size} {
  set block [ord::get_db_block]
  set bin [dbu $bin_size]
  set resized 0
  set buffers 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] < 2} continue
    set pin [sta::find_pin [$driver getName]]
    if {$pin eq "NULL" || [get_property $pin slew_max] <= $limit} continue
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(CLK|GATE|clk0|clk1)$} [[$iterm getMTerm] getName]]} { set clocked 1 }
    }
    if {$clocked} continue
    incr nets

    # Strongest size of the driver
    set inst [$driver getInst]
    if {[regexp {^(.+_)(\d+)$} [[$inst getMaster] getName] -> stem size]} {
      foreach stronger {8 6 4 2} {
        if {$stronger <= $size} break
        if {[[ord::get_db] findMaster $stem$stronger] ne "NULL" && [llength [get_lib_cells -quiet */$stem$stronger]]} {
          replace_cell [$inst getName] $stem$stronger
          incr resized
          break
        }
      }
    }
    estimate_parasitics -placement
    if {[get_property $pin slew_max] <= $limit} continue

    # Loads split by bins, one buffer for each bin
    set groups {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [expr {$x / $bin}],[expr {$y / $bin}] [list [string map {\\ ""} [$iterm getName]] $x $y]
    }
    set index 0
    dict for {key sinks} $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
        lappend pins [get_pins [lindex $sink 0]]
      }
      set count [llength $sinks]
      insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects $pin] -load_pins $pins \
        -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
        -buffer_name slew_buffer_${nets}_$index -net_name slew_net_${nets}_$index
      incr index
      incr buffers
    }
  }
  puts "Stray slews: $nets nets, $resized drivers resized, $buffers buffers"
}

# Clock-pin slews
# The tree builder hangs some registers straight off upper-level nets and leaves gated branches
# of a few spread-out registers on one buffer, so a few hundred clock pins see a slew over the
# 150 ps that sign-off allows at typical. Each clock pin over the limit (at the slow corner) moves
# behind a new clock buffer in its bin of the die, placed at the pins' centroid.
proc repair_clock_slews {limit buffer_master bin_size tag} {
  set block [ord::get_db_block]
  set bin [dbu $bin_size]
  set groups {}
  set resized 0
  set to_resize [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![regexp {^(CLK|clk0|clk1)$} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      set pin [get_pins -quiet [string map {\\ ""} [$iterm getName]]]
      if {$pin eq "" || [get_property $pin slew_max] <= $limit} continue
      # A pin behind an earlier round's slew buffer gets that buffer at the largest size, not a second
      # buffer in series: two in series left the telescope shadow registers 0.86 ns late at ss.
      set driver [[$net getFirstOutput] getInst]
      if {[string match clock_slew_* [$driver getName]] && [[$driver getMaster] getName] ne $::clock_root_buffer} {
        dict set to_resize [$driver getName] 1
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [list [$net getName] [expr {$x / $bin}] [expr {$y / $bin}]] [list $pin $x $y $iterm]
    }
  }
  set index 0
  dict for {key sinks} $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach sink $sinks {
      lappend pins [lindex $sink 0]
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set count [llength $sinks]
    insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
      -buffer_name clock_slew_${tag}_$index -net_name clock_slew_net_${tag}_$index
    [[lindex $sinks 0 3] getNet] setSigType CLOCK
    incr index
  }
  foreach name [dict keys $to_resize] {
    replace_cell $name $::clock_root_buffer
    incr resized
  }
  puts "Clock-pin slews over $limit ns: [dict size $groups] groups, $index buffers, $resized buffers resized ($tag)"
  return $index
}
