# Placed standard cells of a database against the specification's figure of about 38,000
# Usage: COUNT_ODB=build/correlator/6_final.odb openroad -exit -no_init scripts/cell_count.tcl
source flow/correlator/setup.tcl
if {![info exists ::env(COUNT_ODB)] || ![file exists $::env(COUNT_ODB)]} {
  puts "FAIL database COUNT_ODB names no database"
  exit 1
}
read_db $::env(COUNT_ODB)

# Classes by master; taps, fill and decap are physical only and not counted
set counts [dict create logic 0 tie 0 diode 0 macro 0 tap 0 fill 0 decap 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {$name eq $tap_master} {
    set class tap
  } elseif {$name in $fill_masters} {
    set class fill
  } elseif {[string match *decap* $name]} {
    set class decap
  } elseif {$name eq $tie_master} {
    set class tie
  } elseif {$name eq $antenna_diode} {
    set class diode
  } else {
    set class logic
  }
  dict incr counts $class
}
set placed [expr {[dict get $counts logic] + [dict get $counts tie] + [dict get $counts diode]}]
if {$placed == 0} {
  puts "FAIL database $::env(COUNT_ODB) holds no standard cell"
  exit 1
}
puts [format "Placed standard cells %d (logic %d, tie %d, antenna diode %d) and %d macros, against about 38,000;\
  not counted: %d taps, %d fill, %d decap" $placed [dict get $counts logic] [dict get $counts tie] \
  [dict get $counts diode] [dict get $counts macro] [dict get $counts tap] [dict get $counts fill] [dict get $counts decap]]
