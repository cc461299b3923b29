# Strip utilization, macros and scan chains of a placed top level, also read by scripts/check_floorplan.tcl

# {strip {height area utilization}} for the south strip, the band, the north strip, the macro rows'
# channels and the whole placed area (the strips together), with taps counted as cells
proc strip_figures {block} {
    set die [$block getDieArea]
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict set rows [[$inst getMaster] getName] [list [$box yMin] [$box yMax]]
    }
    lassign [lsort -integer -index 0 [dict values $rows]] lower upper
    set bounds [dict create \
        south [list [$die yMin] [lindex $lower 0]] \
        band [list [lindex $lower 1] [lindex $upper 0]] \
        north [list [lindex $upper 1] [$die yMax]]]
    set area [dict create south 0 band 0 north 0 channels 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set where channels
        dict for {strip range} $bounds {
            if {$y >= [lindex $range 0] && $y < [lindex $range 1]} { set where $strip }
        }
        dict set area $where [expr {[dict get $area $where] + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([$die dx]) / $dbu}]
    set figures {}
    set placed_height 0.0
    set placed_area 0.0
    dict for {strip range} $bounds {
        set height [expr {double([lindex $range 1] - [lindex $range 0]) / $dbu}]
        set cells [expr {[dict get $area $strip] / $dbu / $dbu}]
        dict set figures $strip [list $height $cells [expr {100.0 * $cells / ($height * $width)}]]
        set placed_height [expr {$placed_height + $height}]
        set placed_area [expr {$placed_area + $cells}]
    }
    set channel_cells [expr {[dict get $area channels] / $dbu / $dbu}]
    dict set figures channels [list 0 $channel_cells 0]
    set placed_area [expr {$placed_area + $channel_cells}]
    dict set figures placed [list $placed_height $placed_area [expr {100.0 * $placed_area / ($placed_height * $width)}]]
    return $figures
}

# Follows each chain from scan_in[i] to scan_out[i] and checks its length, its one clock and its
# last flop, which must not be a synchronizer's first stage (D straight from a reset pin).
# chain_clocks gives the expected clock of each chain; returns the problems and prints each chain.
proc chain_problems_by_clock {block chain_clocks max_length {reset_ports {}}} {
    set problems {}
    set visited {}
    dict for {index clock} $chain_clocks {
        set port [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        if {$net eq "NULL"} { lappend problems "chain $index has no scan_in\[$index\] net" }
        set length 0
        set clocks {}
        set last ""
        while {$net ne "NULL"} {
            set next [scan_successor $net SCD]
            if {$next eq ""} {
                lappend problems "chain $index ends after $length flops without reaching a port"
                break
            }
            if {[string match scan_out* $next]} {
                if {$next ne "scan_out\[$index\]"} { lappend problems "chain $index ends at $next" }
                break
            }
            if {[dict exists $visited [$next getName]]} {
                lappend problems "chain $index meets [$next getName] again"
                break
            }
            dict set visited [$next getName] $index
            dict incr clocks [net_root [[$next findITerm CLK] getNet]]
            incr length
            set net [[$next findITerm Q] getNet]
            set last $next
        }
        if {$last ne "" && [net_root [[$last findITerm D] getNet]] in $reset_ports} {
            lappend problems "chain $index ends on [$last getName], the first stage of a reset synchronizer"
        }
        if {$length > $max_length} { lappend problems "chain $index has $length flops, over $max_length" }
        if {[dict keys $clocks] ne [list $clock]} { lappend problems "chain $index is clocked from [dict keys $clocks], not $clock alone" }
        puts [format "chain %2d: %4d flops on %s" $index $length [join [dict keys $clocks] ,]]
    }
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && ![dict exists $visited [$inst getName]]} {
            lappend problems "[$inst getName] is on no chain"
        }
    }
    return $problems
}

# A macro must be fixed, inside the die, on the manufacturing grid and clear of the other macros.
proc macro_problems {block} {
    set problems {}
    set die [$block getDieArea]
    set grid [[$block getTech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$macro getPlacementStatus]" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend problems "$name lies outside the die"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name is off the manufacturing grid" }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
    return $problems
}
