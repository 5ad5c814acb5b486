# Global-route wire estimate against the sign-off extraction, by net and on the worst hold paths
# Usage: BUILD_DIR=DIR RC_SLOW_SPEF=FILE RC_TYPICAL_SPEF=FILE RC_WORK=DIR [RC_PATHS=10] [RC_UNMATCHED_LIMIT=0.05]
#   [RC_ESTIMATE_SETTINGS=FILE] openroad -threads 2 scripts/rc_correlation.tcl
source flow/common.tcl
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) [ord::thread_count]
}
foreach name {BUILD_DIR RC_SLOW_SPEF RC_TYPICAL_SPEF RC_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
source flow/correlator/setup.tcl
set work $::env(RC_WORK)
set grt_odb $build_dir/5_1_grt.odb
set final_odb $build_dir/6_final.odb
set extracted(slow) $::env(RC_SLOW_SPEF)
set extracted(typical) $::env(RC_TYPICAL_SPEF)
foreach file [list $grt_odb $final_odb $extracted(slow) $extracted(typical)] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
file mkdir $work
set measured_corners {typical slow}
set path_file $work/hold_paths.txt
set ::clock_tree_built 1

# One hold path with its clock network expanded
proc hold_report {corner start end} {
  tee -quiet -variable text [list report_checks -path_delay min -scenes $corner -from [sta::find_instance $start] \
    -to [sta::find_pin $end] -format full_clock_expanded -digits 4]
  return $text
}

# Estimate on the global routes
# OpenROAD holds one database, so the estimate runs in a second session of this script. It writes
# one SPEF per corner and the reports of the hold paths that the first session picked.
if {[info exists ::env(RC_PHASE)] && $::env(RC_PHASE) eq "estimate"} {
  set_thread_count $threads
  read_db $grt_odb
  read_libraries
  set_dont_use $dont_use
  set_parasitic_models
  if {[info exists ::env(RC_ESTIMATE_SETTINGS)] && $::env(RC_ESTIMATE_SETTINGS) ne ""} {
    source $::env(RC_ESTIMATE_SETTINGS)
  }
  estimate_parasitics -global_routing -spef_file $work/grt.spef
  read_constraints func
  set file [open $path_file]
  set paths [read $file]
  close $file
  set reports {}
  foreach corner $measured_corners {
    foreach {start end} $paths {
      dict set reports $corner $end [hold_report $corner $start $end]
    }
  }
  set file [open $work/grt_paths.tcl w]
  puts $file [list set grt_reports $reports]
  close $file
  exit 0
}

# Extracted final database
set_thread_count $threads
read_db $final_odb
read_libraries
set_dont_use $dont_use
tee -variable rc_log set_parasitic_models
foreach corner $measured_corners {
  read_spef -corner $corner $extracted($corner)
}
read_constraints func

# Worst hold endpoints at the typical corner
set path_count [expr {[info exists ::env(RC_PATHS)] ? $::env(RC_PATHS) : 10}]
set ends {}
foreach end [find_timing_paths -path_delay min -scenes typical -group_path_count [expr {4 * $path_count}] \
               -endpoint_path_count 1 -sort_by_slack] {
  if {[$end check_role] ne "hold"} continue
  set pins [[$end path] pins]
  set start ""
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set start [get_full_name [$pin instance]]
      break
    }
  }
  lappend ends [list [$end slack] $start [get_full_name [$end pin]]]
}
set paths {}
foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]] {
  lappend paths [lindex $end 1] [lindex $end 2]
}
if {![llength $paths]} {
  fail "no hold path found at the typical corner"
}
set final_reports {}
foreach corner $measured_corners {
  foreach {start end} $paths {
    dict set final_reports $corner $end [hold_report $corner $start $end]
  }
}
set file [open $path_file w]
puts $file $paths
close $file

# Global-route session
set command [list [info nameofexecutable] -exit -no_init -no_splash -threads $threads [file normalize [info script]]]
if {[catch {exec env RC_PHASE=estimate {*}$command > $work/estimate.log 2>@1} message]} {
  fail "estimate session failed, see $work/estimate.log: $message"
}
source $work/grt_paths.tcl

# Flow wire RC by corner
foreach {match layer resistance capacitance} \
  [regexp -all -inline -line {^RC (\S+ \S+): (\S+) kohm/um, (\S+) pF/um} $rc_log] {
  set flow_rc([join $layer ,]) [list [expr {$resistance * 1e3}] $capacitance]
}
set file [open $platform_dir/setRC.tcl]
foreach {match via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
  set flow_via($via) [expr {$resistance * 1e3}]
}
close $file

# Wire length per layer and vias per cut layer of every routed net
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cut_above {li1 mcon met1 via met2 via2 met3 via3 met4 via4}
set level {}
foreach layer [[ord::get_db_tech] getLayers] {
  dict set level [$layer getName] [$layer getRoutingLevel]
}
set decoder [odb::dbWireDecoder]
set routed {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set lengths {}
  $decoder begin $wire
  set layer ""
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode <= $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths $layer $step
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set next [[$decoder getLayer] getName]
      set lower [expr {[dict get $level $next] < [dict get $level $layer] ? $next : $layer}]
      dict incr lengths [dict get $cut_above $lower] 1
      set layer $next
    }
  }
  dict set routed [string map {\\ ""} [$net getName]] $lengths
}
odb::delete_dbWireDecoder $decoder

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [string map {\\ ""} [$net getName]] 1
}

# Net parasitics of one SPEF: wire capacitance (pF), total resistance (ohm), pins, and the wire
# Elmore delay (ps) to each load. Coupling capacitance counts as grounded. Resistors that close a
# loop are left out of the Elmore tree.
proc read_spef_nets {file_name} {
  set file [open $file_name]
  set nets {}
  set section ""
  set r_scale 1.0
  set c_scale 1.0
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set key [lindex $words 0]
    if {[string index $key 0] eq "*" && ![string is integer -strict [string range $key 1 end]]} {
      switch -- $key {
        *R_UNIT {
          set r_scale [expr {[lindex $words 1] * ([lindex $words 2] eq "KOHM" ? 1e3 : 1.0)}]
        }
        *C_UNIT {
          set c_scale [expr {[lindex $words 1] * ([lindex $words 2] eq "FF" ? 1e-3 : 1.0)}]
        }
        *NAME_MAP {
          set section map
        }
        *D_NET {
          set net [spef_name [lindex $words 1]]
          set section conn
          set pins {}
          set driver ""
          array unset cap
          array unset adjacent
          set capacitance 0.0
          set resistance 0.0
        }
        *CONN {
          set section conn
        }
        *CAP {
          set section cap
        }
        *RES {
          set section res
        }
        *I - *P {
          set pin [lindex $words 1]
          set direction [lindex $words 2]
          set cell [expr {[lindex $words 3] eq "*D" ? [lindex $words 4] : ""}]
          if {($key eq "*I" && $direction eq "O") || ($key eq "*P" && $direction eq "I")} {
            set driver $pin
          }
          dict set pins $pin [list [spef_name $pin] $cell]
        }
        *END {
          set delays [elmore $driver cap adjacent]
          set loads {}
          dict for {pin entry} $pins {
            if {$pin ne $driver && [dict exists $delays $pin]} {
              dict set loads [lindex $entry 0] [dict get $delays $pin]
            }
          }
          set names {}
          set diodes {}
          foreach entry [dict values $pins] {
            if {[string match *__diode_* [lindex $entry 1]]} {
              lappend diodes [lindex $entry 0]
            } else {
              lappend names [lindex $entry 0]
            }
          }
          dict set nets $net [list $capacitance $resistance [lsort $names] [llength $diodes] $loads]
          set section ""
        }
      }
      continue
    }
    switch -- $section {
      map {
        set ::spef_map($key) [lindex $words 1]
      }
      cap {
        set value [expr {[lindex $words end] * $c_scale}]
        set capacitance [expr {$capacitance + $value}]
        foreach node [lrange $words 1 end-1] {
          lappend cap($node) $value
        }
      }
      res {
        lassign $words index from to value
        set value [expr {$value * $r_scale}]
        set resistance [expr {$resistance + $value}]
        lappend adjacent($from) $to $value
        lappend adjacent($to) $from $value
      }
    }
  }
  close $file
  array unset ::spef_map
  return $nets
}

proc spef_name {token} {
  if {[regexp {^(\*\d+)(:.*)?$} $token -> index rest] && [info exists ::spef_map($index)]} {
    set token $::spef_map($index)$rest
  }
  return [string map {\\ ""} $token]
}

# Coupling capacitance lands on whichever of its two nodes lies on the net
proc elmore {driver cap_name adjacent_name} {
  upvar $cap_name cap $adjacent_name adjacent
  if {$driver eq "" || ![info exists adjacent($driver)]} {
    return {}
  }
  set order [list $driver]
  set parent($driver) ""
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    foreach {next value} $adjacent($node) {
      if {[info exists parent($next)]} continue
      set parent($next) $node
      set step($next) $value
      lappend order $next
    }
  }
  foreach node $order {
    set down($node) 0.0
  }
  foreach {node values} [array get cap] {
    if {[info exists down($node)]} {
      set down($node) [expr {$down($node) + [tcl::mathop::+ {*}$values]}]
    }
  }
  for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
    set node [lindex $order $i]
    set up $parent($node)
    set down($up) [expr {$down($up) + $down($node)}]
  }
  set delay($driver) 0.0
  set delays {}
  foreach node [lrange $order 1 end] {
    set delay($node) [expr {$delay($parent($node)) + $step($node) * $down($node)}]
    dict set delays $node $delay($node)
  }
  return $delays
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

# Least squares by the normal equations
proc least_squares {rows} {
  set size [llength [lindex $rows 0 0]]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set normal($i,$j) 0.0
    }
  }
  foreach row $rows {
    lassign $row values target
    for {set i 0} {$i < $size} {incr i} {
      set x [lindex $values $i]
      if {$x == 0} continue
      for {set j 0} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + $x * [lindex $values $j]}]
      }
      set normal($i,$size) [expr {$normal($i,$size) + $x * $target}]
    }
  }

  # A column that is zero on every net (a layer without wire) stays out of the fit
  set used {}
  for {set i 0} {$i < $size} {incr i} {
    if {$normal($i,$i) > 0} {
      lappend used $i
    }
  }
  foreach k $used {
    set pivot $k
    foreach i $used {
      if {$i >= $k && abs($normal($i,$k)) > abs($normal($pivot,$k))} { set pivot $i }
    }
    for {set j 0} {$j <= $size} {incr j} {
      set swap $normal($k,$j)
      set normal($k,$j) $normal($pivot,$j)
      set normal($pivot,$j) $swap
    }
    foreach i $used {
      if {$i == $k} continue
      set factor [expr {$normal($i,$k) / $normal($k,$k)}]
      for {set j 0} {$j <= $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) - $factor * $normal($k,$j)}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {$i in $used ? $normal($i,$size) / $normal($i,$i) : ""}]
  }
  return $solution
}

proc fit_cells {value flow} {
  if {$value eq ""} {
    return [list - - -]
  }
  if {$flow eq ""} {
    return [list [format %.4g $value] - -]
  }
  return [list [format %.4g $value] [format %.4g $flow] [format %.2f [expr {$value / $flow}]]]
}

set unmatched {}
foreach corner $measured_corners {
  puts "Reading $work/grt_$corner.spef"
  set estimated_nets [read_spef_nets $work/grt_$corner.spef]
  puts "Reading $extracted($corner)"
  set extracted_nets [read_spef_nets $extracted($corner)]

  # Nets matched by name and pins
  set missing 0
  set changed 0
  set with_diodes 0
  set unrouted 0
  set compared 0
  set groups {}
  set elmore_ratios {}
  set fit_rows {}
  dict for {net extracted_entry} $extracted_nets {
    if {![dict exists $estimated_nets $net]} {
      incr missing
      continue
    }
    lassign [dict get $estimated_nets $net] estimated_c estimated_r estimated_pins
    lassign $extracted_entry extracted_c extracted_r extracted_pins diodes extracted_loads
    if {$estimated_pins ne $extracted_pins} {
      incr changed
      continue
    }
    if {$estimated_c <= 0 || $estimated_r <= 0 || ![dict exists $routed $net]} {
      incr unrouted
      continue
    }
    if {$diodes} {
      incr with_diodes
    }
    incr compared
    set lengths [dict get $routed $net]
    set dominant ""
    set longest 0
    dict for {layer length} $lengths {
      if {[string match met* $layer] || $layer eq "li1"} {
        if {$length > $longest} {
          set longest $length
          set dominant $layer
        }
      }
    }
    set kind [expr {[dict exists $clock_nets $net] ? "clock" : "signal"}]
    set group [list $kind $dominant]
    dict lappend groups $group [list [expr {$extracted_c / $estimated_c}] [expr {$extracted_r / $estimated_r}] \
      $estimated_c $extracted_c $estimated_r $extracted_r]
    set estimated_loads [lindex [dict get $estimated_nets $net] 4]
    dict for {pin extracted_delay} $extracted_loads {
      if {[dict exists $estimated_loads $pin] && [dict get $estimated_loads $pin] > 0.01} {
        dict lappend elmore_ratios $group [expr {$extracted_delay / [dict get $estimated_loads $pin]}]
      }
    }
    lappend fit_rows [list $lengths $extracted_c $extracted_r]
  }
  dict for {net entry} $estimated_nets {
    if {![dict exists $extracted_nets $net]} {
      incr missing
    }
  }
  set total [dict size $extracted_nets]
  lappend unmatched [expr {double($missing + $changed) / $total}]

  # Ratio table
  puts ""
  puts "Extracted over estimated (5_1_grt, -global_routing, $corner corner), by net"
  puts [format "%-6s %-5s %6s %18s %18s %18s %9s %9s" \
    kind layer nets "C p10/p50/p90" "R p10/p50/p90" "Elmore p10/p50/p90" "C sum" "R sum"]
  foreach group [lsort [dict keys $groups]] {
    set rows [dict get $groups $group]
    set c_ratios [lsort -real [lmap row $rows {lindex $row 0}]]
    set r_ratios [lsort -real [lmap row $rows {lindex $row 1}]]
    set sums {0.0 0.0 0.0 0.0}
    foreach row $rows {
      set sums [lmap sum $sums value [lrange $row 2 5] {expr {$sum + $value}}]
    }
    set elmore_text "-"
    if {[dict exists $elmore_ratios $group]} {
      set delays [lsort -real [dict get $elmore_ratios $group]]
      set elmore_text [format "%.2f/%.2f/%.2f" [percentile $delays 0.1] [percentile $delays 0.5] [percentile $delays 0.9]]
    }
    puts [format "%-6s %-5s %6d %18s %18s %18s %9.3f %9.3f" {*}$group [llength $rows] \
      [format "%.2f/%.2f/%.2f" [percentile $c_ratios 0.1] [percentile $c_ratios 0.5] [percentile $c_ratios 0.9]] \
      [format "%.2f/%.2f/%.2f" [percentile $r_ratios 0.1] [percentile $r_ratios 0.5] [percentile $r_ratios 0.9]] \
      $elmore_text [expr {[lindex $sums 1] / [lindex $sums 0]}] [expr {[lindex $sums 3] / [lindex $sums 2]}]]
  }
  puts [format "Nets: %d extracted, %d compared (%d with antenna diodes), %d changed pins, %d in only one of the two, %d without wire" \
    $total $compared $with_diodes $changed $missing $unrouted]

  # Per-unit RC of the extraction
  # The fit runs over the compared nets, capacitance on the wire length of each layer and resistance
  # on the lengths and the via count of each cut layer.
  set layers {li1 met1 met2 met3 met4}
  set cuts {mcon via via2 via3}
  set c_rows {}
  set r_rows {}
  foreach row $fit_rows {
    lassign $row lengths capacitance resistance
    set microns [lmap layer $layers {expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($micron) : 0.0}}]
    set vias [lmap cut $cuts {expr {[dict exists $lengths $cut] ? [dict get $lengths $cut] : 0}}]
    lappend c_rows [list [concat $microns 1.0] $capacitance]
    lappend r_rows [list [concat $microns $vias 1.0] $resistance]
  }
  set c_fit [least_squares $c_rows]
  set r_fit [least_squares $r_rows]
  puts ""
  puts "Extracted RC per unit against the flow's $corner corner (fit over [llength $fit_rows] nets)"
  puts [format "%-5s %12s %12s %6s %12s %12s %6s" layer "C pF/um" "flow" ratio "R ohm/um" "flow" ratio]
  foreach layer $layers c [lrange $c_fit 0 end-1] r [lrange $r_fit 0 [expr {[llength $layers] - 1}]] {
    lassign [expr {[info exists flow_rc($corner,$layer)] ? $flow_rc($corner,$layer) : {"" ""}}] flow_r flow_c
    puts [format "%-5s %12s %12s %6s %12s %12s %6s" $layer {*}[fit_cells $c $flow_c] {*}[fit_cells $r $flow_r]]
  }
  foreach cut $cuts r [lrange $r_fit [llength $layers] end-1] {
    set flow [expr {[info exists flow_via($cut)] ? $flow_via($cut) : ""}]
    puts [format "%-5s %12s %12s %6s %12s %12s %6s" $cut - - - {*}[fit_cells $r $flow]]
  }
  puts [format "offset %s pF, %s ohm" [lindex [fit_cells [lindex $c_fit end] ""] 0] [lindex [fit_cells [lindex $r_fit end] ""] 0]]
}

# Hold paths, estimated against extracted
# The launch clock ends at the start register's clock pin; the capture clock is the pin list after
# the data arrival line.
proc path_times {text} {
  set launch {}
  set capture {}
  set side launch
  set data 0.0
  set slack ""
  set pessimism 0.0
  set start ""
  regexp -line {^Startpoint: (\S+)} $text -> start
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(} $line -> delay time pin]} {
      if {$side eq "launch" && [string first $start/ $pin] == 0 && ![dict exists $launch clock]} {
        dict set launch $pin $time
        dict set launch clock $time
      } elseif {$side eq "launch" && ![dict exists $launch clock]} {
        dict set launch $pin $time
      } elseif {$side eq "capture"} {
        dict set capture $pin $time
      }
    } elseif {$side eq "launch" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> data]} {
      set side capture
    } else {
      regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> pessimism
      regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack
    }
  }
  set capture_clock [lindex [dict values $capture] end]
  return [list [dict get $launch clock] $capture_clock [expr {$data - [dict get $launch clock]}] $pessimism $slack $launch $capture]
}

puts ""
puts "Worst hold endpoints at typical: clock arrival and slack, global-route estimate / extracted (ns)"
puts [format "%-8s %9s %9s %9s %9s %9s %9s %7s  %s" corner launch capture skew data crpr slack error endpoint]
foreach corner $measured_corners {
  set error_sum 0.0
  set skew_sum 0.0
  foreach {start end} $paths {
    if {![dict exists $grt_reports $corner $end]} {
      fail "no estimated report for $end at $corner"
    }
    set estimated [path_times [dict get $grt_reports $corner $end]]
    set final [path_times [dict get $final_reports $corner $end]]
    if {[lindex $estimated 4] eq "" || [lindex $final 4] eq ""} {
      fail "no slack read for $end at $corner"
    }
    set columns {}
    foreach index {0 1 2 3 4} {
      lappend columns [format "%.3f/%.3f" [lindex $estimated $index] [lindex $final $index]]
    }
    set skew_estimated [expr {[lindex $estimated 1] - [lindex $estimated 0]}]
    set skew_final [expr {[lindex $final 1] - [lindex $final 0]}]
    set columns [linsert $columns 2 [format "%.3f/%.3f" $skew_estimated $skew_final]]
    set error [expr {[lindex $final 4] - [lindex $estimated 4]}]
    set error_sum [expr {$error_sum + $error}]
    set skew_sum [expr {$skew_sum + $skew_final - $skew_estimated}]
    puts [format "%-8s %s %s %s %s %s %s %7.3f  %s" $corner {*}$columns $error $end]
  }
  set count [expr {[llength $paths] / 2}]
  puts [format "%-8s mean slack error %.3f ns, of which the capture-launch skew %.3f ns" $corner \
    [expr {$error_sum / $count}] [expr {-$skew_sum / $count}]]
}

# Clock pins of the worst path, stage by stage
lassign $paths start end
puts ""
puts "Clock arrival along the worst hold path at typical, global-route estimate / extracted (ns)"
set estimated [path_times [dict get $grt_reports typical $end]]
set final [path_times [dict get $final_reports typical $end]]
foreach side {launch capture} index {5 6} {
  set before_estimated 0.0
  set before_final 0.0
  dict for {pin time} [lindex $final $index] {
    if {$pin eq "clock"} continue
    if {![dict exists [lindex $estimated $index] $pin]} {
      puts [format "%-8s %-60s %8s/%8.3f" $side $pin - $time]
      continue
    }
    set estimated_time [dict get [lindex $estimated $index] $pin]
    puts [format "%-8s %-60s %8.3f/%8.3f %+8.3f" $side $pin $estimated_time $time \
      [expr {($time - $before_final) - ($estimated_time - $before_estimated)}]]
    set before_estimated $estimated_time
    set before_final $time
  }
}

set unmatched_limit [expr {[info exists ::env(RC_UNMATCHED_LIMIT)] ? $::env(RC_UNMATCHED_LIMIT) : 0.05}]
set unmatched [tcl::mathfunc::max {*}$unmatched]
if {$unmatched > $unmatched_limit} {
  fail [format "%.1f%% of nets unmatched or changed, over the limit of %.1f%%" [expr {100 * $unmatched}] [expr {100 * $unmatched_limit}]]
}
exit 0
