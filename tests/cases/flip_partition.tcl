# Bad input for the floorplan check: a copy of the placed top level with u_slice2 flipped north to south
# usage: SOURCE_ODB=... COPY_ODB=... openroad -no_init -exit tests/cases/flip_partition.tcl
read_db $::env(SOURCE_ODB)
set slice [[ord::get_db_block] findInst u_slice2]
lassign [list [[$slice getBBox] xMin] [[$slice getBBox] yMin]] x y
$slice setPlacementStatus PLACED
$slice setOrient MX
$slice setLocation $x $y
$slice setPlacementStatus FIRM
puts "u_slice2 is now [$slice getOrient] at ($x, $y)"
write_db $::env(COPY_ODB)
