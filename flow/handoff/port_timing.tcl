# Worst slack of each port path, flat on the routed block or through its Liberty model
# HANDOFF_SIDE=flat reads the database and the SPEF in openroad, HANDOFF_SIDE=model reads the model
# alone in sta and compares. HANDOFF_LIB and HANDOFF_OUT name another model and another folder for
# its results.
source flow/common.tcl
source flow/correlator/setup.tcl
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set lib [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$handoff_dir/${block_name}_$corner.lib"}]
set out_dir [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : $work_dir}]
file mkdir $out_dir
set model_sdc $work_dir/${block_name}_func_model.sdc
set table $out_dir/${block_name}_${corner}_ports_$side.txt
file delete -force $table
if {$corner ni $corners || $side ni {flat model}} {
  fail "unknown corner $corner or side $side"
}
foreach file [list $model_sdc [expr {$side eq "flat" ? "$handoff_dir/${block_name}_$corner.spef" : $lib}]] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Constraints, one command a line, with the port delays' reference pins dropped. The model side
# keeps only the commands on clocks and ports, since the model has no cells or pins inside.
set file [open $model_sdc]
set text [string map {"\\\n" " "} [read $file]]
close $file
set commands {}
foreach line [split $text \n] {
  set command [lindex [regexp -inline {^\S+} $line] 0]
  if {$command in {set_input_delay set_output_delay}} {
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  } elseif {$side eq "model" && $command ni {create_clock set_clock_uncertainty set_propagated_clock
      set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_load}} {
    continue
  }
  if {[string match "*-reference_pin*" $line]} {
    fail "reference pin left in: $line"
  }
  lappend commands $line
}
set check_sdc $out_dir/${block_name}_${corner}_ports_$side.sdc
set file [open $check_sdc w]
puts $file [join $commands \n]
close $file

# Design
define_corners $corner
if {$side eq "flat"} {
  read_liberty -corner $corner $corner_lib($corner)
  foreach macro_lib $macro_libs {
    read_liberty -corner $corner $macro_lib
  }
  read_db $build_dir/6_final.odb
  read_spef -corner $corner $handoff_dir/${block_name}_$corner.spef
} else {
  read_liberty -corner $corner $lib

  # A top with the model as its one instance, its ports declared as in the routed netlist
  set file [open $handoff_dir/$block_name.v]
  set declarations {}
  set names {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[^]]*\]\s*)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [string trim $line]
      lappend names $name
    } elseif {[regexp {^\s*(wire|\S+\s+\S+\s*\()} $line] && [llength $names]} {
      break
    }
  }
  close $file
  if {![llength $names]} {
    fail "no ports found in $handoff_dir/$block_name.v"
  }
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  set wrapper $out_dir/${block_name}_model_top.v
  set file [open $wrapper w]
  puts $file "module ${block_name}_model_top ([join $names {, }]);"
  puts $file "  [join $declarations "\n  "]"
  puts $file "  $block_name u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${block_name}_model_top
}

# The model side runs in sta, which has no tee
if {[info commands tee] ne ""} {
  tee -variable log [list read_sdc $check_sdc]
} else {
  sta::redirect_string_begin
  read_sdc $check_sdc
  set log [sta::redirect_string_end]
  puts $log
}
if {[regexp -line {^.*(WARNING|Error).*$} $log warning]} {
  fail "$check_sdc: $warning"
}

# Worst path of each port to or from each clock, setup (max) and hold (min). The path delay runs
# from the port for an input, and from the launching clock edge for an output.
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set input [expr {[get_property $port direction] eq "input"}]
  foreach delay {max min} {
    if {$input} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    foreach path $paths {
      set clock [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
      set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
      set slack [get_property $path slack]
      if {$slack eq "INF" || $slack eq ""} continue
      set check [expr {[$path is_path_delay] ? "exception" : "clocked"}]
      set points [get_property $path points]
      set arrival [get_property [lindex $points end] arrival]
      if {$input} {
        set arrival [expr {$arrival - [get_property [lindex $points 0] arrival]}]
      }
      lappend rows [format "%s %s %s %s %.4f %.4f" $name $delay $clock $check $slack $arrival]
    }
  }
}
if {![llength $rows]} {
  fail "no port paths found"
}
set file [open $table w]
puts $file [join [lsort $rows] \n]
close $file
puts "Wrote [llength $rows] port paths to $table"
if {$side eq "flat"} {
  exit 0
}

# Model against flat
# Slack may differ by 50 ps, or by 5% of the flat path delay where that is more. Paths under a
# set_max_delay -ignore_clock_latency are left out, since the model folds the clock latency into its
# arcs. The model has no early clock-to-output arc, so hold at an output is held against the earliest
# clock-to-output that the library's header lists.
set flat_table $work_dir/${block_name}_${corner}_ports_flat.txt
if {![file exists $flat_table]} {
  fail "missing $flat_table"
}
proc read_rows {file_name} {
  set found {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    lassign $line name delay clock check slack arrival
    dict set found "$name $delay $clock" [list $check $slack $arrival]
  }
  close $file
  return $found
}
set flat [read_rows $flat_table]
set model [read_rows $table]

set file [open $lib]
set header [lindex [regexp -inline {/\*.*?\*/} [read $file]] 0]
close $file
set listed {}
foreach {line name clock arrival} [regexp -all -inline -line {^\s+(\S+)\s+(clk_\w+)\s+(-?[0-9.]+)$} $header] {
  dict set listed "$name min $clock" $arrival
}

set report $out_dir/${block_name}_${corner}_ports.rpt
set file [open $report w]
puts $file [format "%-18s %-5s %-8s %10s %10s %8s %8s  %s" port delay clock flat model difference allowed result]
set compared 0
set failed 0
set skipped 0
foreach key [lsort [dict keys [dict merge $flat $model]]] {
  lassign $key name delay clock
  set output [expr {[get_property [get_ports $name] direction] eq "output"}]
  if {[dict exists $flat $key] && [lindex [dict get $flat $key] 0] eq "exception" ||
      [dict exists $model $key] && [lindex [dict get $model $key] 0] eq "exception"} {
    puts $file [format "%-18s %-5s %-8s %10s %10s %8s %8s  %s" $name $delay $clock - - - - "not compared, set_max_delay"]
    incr skipped
    continue
  }
  if {![dict exists $flat $key] || ![dict exists $model $key]} {
    puts $file [format "%-18s %-5s %-8s %10s %10s %8s %8s  %s" $name $delay $clock - - - - \
      "FAIL, only in the [expr {[dict exists $flat $key] ? "flat" : "model"}] timing"]
    incr failed
    continue
  }
  lassign [dict get $flat $key] check flat_slack flat_arrival
  if {$output && $delay eq "min"} {
    # Earliest clock-to-output against the header's figure
    set flat_value $flat_arrival
    set model_value [expr {[dict exists $listed $key] ? [dict get $listed $key] : "missing"}]
  } else {
    set flat_value $flat_slack
    set model_value [lindex [dict get $model $key] 1]
  }
  set allowed [expr {max(0.05, 0.05 * abs($flat_arrival))}]
  if {$model_value eq "missing"} {
    set difference -
    set result "FAIL, not listed in the library"
  } else {
    set difference [format %.4f [expr {$model_value - $flat_value}]]
    set result [expr {abs($difference) <= $allowed ? "PASS" : "FAIL"}]
  }
  if {$result ne "PASS"} {
    incr failed
  }
  incr compared
  puts $file [format "%-18s %-5s %-8s %10s %10s %8s %8.3f  %s" $name $delay $clock $flat_value $model_value $difference $allowed $result]
}
close $file
puts [exec cat $report]
if {$failed} {
  puts "FAIL model $corner: $failed of $compared port paths off the flat timing, see $report"
  exit 1
}
puts "PASS model $corner: $compared port paths within tolerance, $skipped not compared"
