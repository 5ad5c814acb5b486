# Bad input for the floorplan check: a copy of a database with one 20 um wire on WIRE_LAYER at the
# middle of the keep-out, on a new signal net or, with WIRE_NET=power, on the grid's VDD net
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer $::env(WIRE_LAYER)]
set die [$block getDieArea]
set side [expr {[$die dy] / 4}]
set x [expr {[$die xMax] - $side / 2}]
set y [expr {[$die yMin] + $side / 2}]
set half_length [expr {10 * [$block getDbUnitsPerMicron]}]
set half_width [expr {[$layer getWidth] / 2}]

if {[info exists ::env(WIRE_NET)] && $::env(WIRE_NET) eq "power"} {
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $swire $layer [expr {$x - $half_length}] [expr {$y - $half_width}] \
    [expr {$x + $half_length}] [expr {$y + $half_width}] STRIPE
} else {
  set net [odb::dbNet_create $block keepout_probe]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {$x - $half_length}] $y
  $encoder addPoint [expr {$x + $half_length}] $y
  $encoder end
}
write_db $::env(BAD_ODB)
