# Every net of the routed block annotated by the SPEF of one corner
# HANDOFF_SPEF names the SPEF, by default the hand-off's own.
source flow/common.tcl
source flow/correlator/setup.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$handoff_dir/${block_name}_$corner.spef"}]
if {$corner ni $corners} {
  fail "unknown corner $corner"
}
if {![file exists $spef]} {
  fail "missing $spef"
}
set_thread_count $threads
define_corners $corner
read_liberty -corner $corner $corner_lib($corner)
foreach lib $macro_libs {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb

tee -variable log [list read_spef -corner $corner $spef]
if {[regexp -line {^.*(WARNING|ERROR).*$} $log warning]} {
  fail "$spef: $warning"
}
tee -variable log {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $log -> reported] ||
    ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
  fail "no annotation summary from report_parasitic_annotation"
}

# A driver whose net has no load (an unread SRAM output, an unused input port) has no wire to
# annotate and is only counted.
set block [ord::get_db_block]
set listed 0
set unannotated 0
set dangling 0
foreach name [split $log \n] {
  set name [string trim $name]
  if {[string match "Found * partially *" $name]} break
  if {$name eq "" || [string match "Found *" $name]} continue
  incr listed
  set bterm [$block findBTerm $name]
  set iterm [$block findITerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } elseif {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    fail "unannotated driver $name not found in the database"
  }
  set loads 0
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
  }
  if {$loads} {
    incr unannotated
    puts "unannotated: $name"
  } else {
    incr dangling
  }
}
if {$listed != $reported} {
  fail "report_parasitic_annotation counted $reported unannotated drivers and listed $listed"
}
set nets [llength [get_nets -hierarchical *]]
if {$unannotated || $partial} {
  puts "FAIL spef $corner: $unannotated unannotated and $partial partially annotated drivers with loads, of $nets nets"
  exit 1
}
puts "PASS spef $corner: every driver with a load annotated, of $nets nets ($dangling drivers without load)"
