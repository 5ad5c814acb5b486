# Bad input for the floorplan check: a copy of the placed database with one delay line moved into the keep-out
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_delay_line3/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - [[$inst getMaster] getWidth]}] [$die yMin]
  }
}
write_db $::env(BAD_ODB)
