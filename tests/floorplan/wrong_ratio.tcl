# Bad input for the floorplan check: a copy of a database whose die is a tenth taller, so 1.36:1
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set taller [expr {[$die yMax] + [$die dy] / 10}]
set taller_die [odb::Rect]
$taller_die init [$die xMin] [$die yMin] [$die xMax] $taller
$block setDieArea $taller_die
write_db $::env(BAD_ODB)
