# Liberty model of the routed block at one corner, functional mode
source flow/common.tcl
source flow/correlator/setup.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
if {$corner ni $corners} {
  fail "unknown corner $corner"
}
file mkdir $work_dir
set_thread_count $threads

# One corner a session, since with several corners loaded the fast model gets the slow corner's
# clock-to-output delays
define_corners $corner
read_liberty -corner $corner $corner_lib($corner)
foreach macro_lib $macro_libs {
  read_liberty -corner $corner $macro_lib
}
read_db $build_dir/6_final.odb
read_spef -corner $corner $handoff_dir/${block_name}_$corner.spef

# The model is written from the functional constraints without boundary drive and without derates.
# write_timing_model counts the driving cell of the clock ports into every arc, and it ignores
# set_timing_derate, so the chip applies its own on-chip variation to the model.
set model_sdc $work_dir/${block_name}_func_model.sdc
set source [open $handoff_dir/${block_name}_func.sdc]
set target [open $model_sdc w]
set dropped {}
while {[gets $source line] >= 0} {
  set command [lindex [regexp -inline {^\S+} $line] 0]
  if {$command in {set_driving_cell set_timing_derate}} {
    dict incr dropped $command
    continue
  }
  puts $target $line
}
close $source
close $target
if {![dict exists $dropped set_driving_cell]} {
  fail "no set_driving_cell found in ${block_name}_func.sdc"
}
tee -variable log [list read_sdc $model_sdc]
if {[regexp -line {^.*WARNING.*$} $log warning]} {
  fail "$model_sdc: $warning"
}

# Port arcs whose worst path starts or ends at an SRAM
proc sram_paths {delay} {
  global clock_ports
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      set point endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
      set point startpoint
    }
    foreach path $paths {
      set pin [get_property $path $point]
      if {[get_property $pin is_port]} continue
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match "sky130_sram_*" $cell]} {
        lappend found "$name ($delay, [get_full_name $pin])"
      }
    }
  }
  return $found
}
set estimates [concat [sram_paths max] [sram_paths min]]

# Earliest clock-to-output of each output
# The model has one clock-to-output arc for each output, from its latest path, so hold at the chip
# would read it far too late where the earliest path is shorter.
set early {}
foreach port [all_outputs] {
  foreach path [find_timing_paths -to $port -path_delay min -group_path_count 1] {
    set clock [get_property $path startpoint_clock]
    if {$clock in {"" NULL}} continue
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    lappend early [format "%-16s %-9s %.3f" [get_full_name $port] [get_name $clock] $arrival]
  }
}

regexp {__(.*)\.lib$} [file tail $corner_lib($corner)] -> pvt
set lib $handoff_dir/${block_name}_$corner.lib
write_timing_model -library_name ${block_name}_$pvt -cell_name $block_name $lib.tmp

# Header note after the library line
set file [open $lib.tmp]
set text [read $file]
close $file
set note "/* Functional mode, extracted at the $corner corner ($pvt), without on-chip variation."
append note "\n   The SRAM views are typical-only, so arcs through a macro are estimates at every corner."
if {[llength $estimates]} {
  append note "\n   Arcs whose worst path starts or ends at an SRAM pin:\n     [join $estimates "\n     "]"
} else {
  append note "\n   No port arc has its worst path at an SRAM pin."
}
append note "\n   Clock-to-output arcs are the latest paths. Earliest clock-to-output (ns) at the constraints' output load:"
append note "\n     [join $early "\n     "]"
append note "\n */"
if {![regsub {(library *\([^)]*\) *\{\n)} $text "\\1$note\n" text]} {
  fail "no library line in $lib.tmp"
}
set file [open $lib w]
puts -nonewline $file $text
close $file
file delete $lib.tmp

set file [open $work_dir/${block_name}_${corner}_estimates.txt w]
puts $file [join $estimates \n]
close $file
puts "Wrote $lib, [llength $estimates] SRAM arcs"
