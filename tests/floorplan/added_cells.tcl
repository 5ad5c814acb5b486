# Bad input for the floorplan check: a copy of a database with ADDED_MASTER cells placed in the core,
# ADDED_FRACTION of the core area in all. Decap cells must leave the utilization as it was, and
# logic cells must raise it.
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ADDED_MASTER)]
set core [$block getCoreArea]
set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil($::env(ADDED_FRACTION) * [$core dx] * [$core dy] / $cell_area))}]

# Stacked at the lower-left corner of the core, clear of the keep-out
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master added_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "added $count $::env(ADDED_MASTER) cells"
write_db $::env(BAD_ODB)
