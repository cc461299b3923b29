# Bad input for the routed check: a copy of the routed top level with a signal wire added on every
# met2 track of the channel between u_slice0 and u_slice1, the one that the routed top leaves nearly empty, from the south to the north edge of the row
# usage: SOURCE_ODB=... COPY_ODB=... openroad -no_init -exit tests/cases/crowded_channel.tcl
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set met2 [[ord::get_db_tech] findLayer met2]
set west [[$block findInst u_slice0] getBBox]
set east [[$block findInst u_slice1] getBBox]

set added 0
foreach x [[$block findTrackGrid $met2] getGridX] {
    if {$x <= [$west xMax] || $x >= [$east xMin]} continue
    set net [odb::dbNet_create $block crowded_channel_$added]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $met2 ROUTED
    $encoder addPoint $x [$west yMin]
    $encoder addPoint $x [$west yMax]
    $encoder end
    incr added
}
puts "$added met2 wires added across the channel"

write_db $::env(COPY_ODB)
