# Boxes of a placed or routed database, for scripts/layout_picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } else {
        set group [$inst getGroup]
        set kind [expr {$group eq "NULL" ? "free" : [$group getName]}]
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
