# Skew and insertion delay of every clock in one mode, at each corner, on a database with its tree.
# Usage: CLOCK_ODB=build/correlator/6_final.odb CLOCK_MODE=func CLOCK_REPORT=FILE openroad -exit scripts/clock_report.tcl
# signoff's clock figures count registers only, so the SRAM clock pins and the clock gates are
# reported here beside them. A routed database is extracted at each corner; a placed one is estimated.
source flow/common.tcl
source flow/correlator/setup.tcl
foreach name {CLOCK_ODB CLOCK_MODE CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb $::env(CLOCK_ODB)
set mode $::env(CLOCK_MODE)
if {![file exists $odb]} {
  fail "no database $odb"
}
set ::clock_tree_built 1
load_stage $odb $mode
set block [ord::get_db_block]

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_dir [file dirname $::env(CLOCK_REPORT)]
  # The extraction of one mode serves the others
  foreach corner $corners {
    set spef $spef_dir/[file rootname [file tail $odb]]_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
      # Cut resistance as sign-off takes it, from the PDK's technology LEF
      foreach {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file [lindex $corner_rc($corner) 0]
      write_spef $spef.tmp
      file rename -force $spef.tmp $spef
    }
    read_spef -corner $corner $spef
  }
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "estimated from placement"
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted { set sum [expr {$sum + $value}] }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Register latencies by clock, pin and corner; SRAM and clock gate pins apart
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $registers]} {
  fail "no clock reaches a register in mode $mode"
}
set macro_pins {}
set gate_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    foreach pin {clk0 clk1} {
      lappend macro_pins [get_pins [$inst getName]/$pin]
    }
  } elseif {[string match *sdlclkp* $master]} {
    lappend gate_pins [get_pins [$inst getName]/CLK]
  }
}

proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner time} $corners {
        dict lappend found [list $clock $corner] $time
      }
    }
  }
  return $found
}
set macro_arrivals [arrivals $macro_pins]
set gate_arrivals [arrivals $gate_pins]

set file [open $::env(CLOCK_REPORT) w]
puts $file "Clock latency in mode $mode, wires $source, in ns"
puts $file [format "%-8s %-6s %7s %8s %8s %8s %8s %8s %8s %8s %8s" \
  clock corner sinks min mean max spread sram_min sram_max sram_off gate_max]
set failures 0
dict for {clock pins} $registers {
  foreach corner $corners {
    set times {}
    dict for {pin corner_times} $pins {
      if {[dict exists $corner_times $corner]} { lappend times [dict get $corner_times $corner] }
    }
    if {![llength $times]} {
      incr failures
      puts $file "$clock $corner: no register latency"
      continue
    }
    lassign [statistics $times] low mean high
    set sram [list - - -]
    if {[dict exists $macro_arrivals [list $clock $corner]]} {
      lassign [statistics [dict get $macro_arrivals [list $clock $corner]]] sram_low sram_mean sram_high
      set sram [list [ns $sram_low] [ns $sram_high] [ns [expr {$sram_mean - $mean}]]]
    }
    set gate -
    if {[dict exists $gate_arrivals [list $clock $corner]]} {
      set gate [ns [lindex [statistics [dict get $gate_arrivals [list $clock $corner]]] 2]]
    }
    puts $file [format "%-8s %-6s %7d %8s %8s %8s %8s %8s %8s %8s %8s" $clock $corner [llength $times] \
      [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]] {*}$sram $gate]
  }
}

# Port registers against each clock's mean register latency
# A register is on a port path when an input reaches its data pin through logic alone, or its
# output reaches an output port so. Asynchronous reset pins are left out. On the tree of 51dcd55
# this finds 17 port registers on clk_core and 187 on clk_fab, where sign-off counted 17 and 196,
# so the figures here are a guide and sign-off's are the measure. The specification holds them within 0.5 ns of the mean on
# clk_core and 0.6 ns on clk_fab.
set port_registers {}
set inputs [all_inputs -no_clocks]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  if {$clock_pin ne ""} {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
puts $file ""
puts $file "Port registers against the mean register latency, in ns"
puts $file [format "%-8s %-6s %7s %8s %8s %8s  %s" clock corner ports mean early late worst]
dict for {clock pins} $registers {
  foreach corner $corners {
    set times {}
    set port_times {}
    dict for {pin corner_times} $pins {
      if {![dict exists $corner_times $corner]} continue
      set time [dict get $corner_times $corner]
      lappend times $time
      if {[dict exists $port_registers [get_full_name $pin]]} {
        lappend port_times [list [get_full_name $pin] $time]
      }
    }
    if {![llength $port_times]} continue
    set mean [lindex [statistics $times] 1]
    set early 0.0
    set late 0.0
    set worst ""
    set worst_offset 0.0
    foreach entry $port_times {
      lassign $entry name time
      set offset [expr {$time - $mean}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
      if {abs($offset) > $worst_offset} {
        set worst_offset [expr {abs($offset)}]
        set worst $name
      }
    }
    puts $file [format "%-8s %-6s %7d %8s %8s %8s  %s" $clock $corner [llength $port_times] \
      [ns $mean] [ns $early] [ns $late] $worst]
  }
}

# Worst clock-pin slew of registers, SRAMs and gates over the corners
set worst 0.0
set worst_pin ""
foreach pin [concat [sta::all_registers -clock_pins] $macro_pins $gate_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $file [format "Worst clock-pin slew %.3f ns at %s" $worst $worst_pin]
puts $file ""
tee -variable skew {report_clock_skew -setup -digits 3}
puts $file $skew
close $file
puts [exec cat $::env(CLOCK_REPORT)]
if {$failures} {
  exit 1
}
