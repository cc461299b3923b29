# Top-level detailed route, last violations: mends the routing violations that route.tcl left on the
# routed database, in sessions of its own (rules.mk). Each session reads the routed database, moves
# the cells under each violation, takes out the wires of the nets named in a violation, of the moved
# cells and of every cell near one, and routes them again while every other wire stays. With no violation left it
# writes 8_route.odb with its extracted wires, as route.tcl does; with some left it writes the
# database for the next session and ends with exit code 3. A new session is used because the router
# keeps its state after a run (eco.tcl gives the case).
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
set_thread_count $thread_count
set start [clock seconds]

source flow/correlator/libraries.tcl
# The first session reads route.tcl's database and report, a later one those of the session before it.
set fix_db $build_dir/8_route_fix.odb
set drc_report $build_dir/reports/8_route_fix.drc.rpt
if {[file exists $fix_db]} {
    read_db $fix_db
    set last_report $drc_report
} else {
    read_db $build_dir/8_route_failed.odb
    set last_report $build_dir/reports/8_route.drc.rpt
}
set ::clock_tree_built 1
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding
set block [ord::get_db_block]

# the violations of the last route: a box and the nets named in each
proc route_violations {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set violations {}
    set nets {}
    set box {}
    foreach line [split $text "\n"] {
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            if {[llength $box]} { lappend violations [list $box $nets] }
            set nets {}
            set box {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $sources] { lappend nets $name }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set box [list $x0 $y0 $x1 $y1]
        } elseif {[string trim $line] ne "" && ![regexp {^\s*(congestion information|comment)} $line]} {
            error "route_fix: line of $report not understood: $line"
        }
    }
    if {[llength $box]} { lappend violations [list $box $nets] }
    if {[regexp -all -line {^violation type} $text] != [llength $violations]} {
        error "route_fix: a violation of $report has no box"
    }
    return $violations
}

set violations [route_violations $last_report]
puts "route_fix: [llength $violations] violations in $last_report"
if {[llength $violations] == 0} { error "route_fix: no violation to mend in $last_report" }

# The router went on for some 30 iterations without mending the last violations, so ripping up and
# routing again alone is not enough: the cells under each violation move. Each movable cell that a
# violation's box touches gets two sites of padding on either side, and legal placement moves it to
# the nearest place where that fits, with every other placed cell locked. The global routes of the
# nets of a moved cell follow it (incremental global route, as in the ECO rounds).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moving {}
foreach violation $violations {
    lassign $violation box nets
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} continue
        if {$inst ni $moving} { lappend moving $inst }
    }
}
puts "route_fix: [llength $moving] cells under the violations move: [lmap inst $moving {$inst getName}]"
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $moving]} {
    set cells [lmap inst $moving {sta::find_instance [$inst getName]}]
    if {"NULL" in $cells || "" in $cells} { error "route_fix: a cell under a violation is not found in timing" }
    set_placement_padding -instances $cells -left 2 -right 2
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
}
foreach inst $locked { $inst setPlacementStatus PLACED }

# The nets to route again: those named in a violation, those of a moved cell, and every net with a
# pin on a cell within 10 um across and two rows up or down of a violation, so that the router finds
# the place free of the wires that it kept running into.
set reach [expr {10 * $dbu}]
set rows [expr {round(5.44 * $dbu)}]
set ripped [dict create]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getLocation] eq [dict get $before [$inst getName]]} continue
    incr moved
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set ripped [$net getName] 1 }
    }
}
foreach violation $violations {
    lassign $violation box nets
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach name $nets { dict set ripped $name 1 }
    foreach inst [$block getInsts] {
        set near [$inst getBBox]
        if {[$near xMax] < $x0 - $reach || [$near xMin] > $x1 + $reach ||
            [$near yMax] < $y0 - $rows || [$near yMin] > $y1 + $rows} continue
        if {[[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set ripped [$net getName] 1
        }
    }
}
set taken 0
foreach name [dict keys $ripped] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/8_route_fix.congestion.rpt
puts "route_fix: $moved cells moved, the wires of $taken nets taken out"

detailed_route -output_drc $drc_report -verbose 1
global_connect

set file [open $drc_report]
set left [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antenna_nets [check_antennas -report_file $build_dir/reports/8_route.antenna.rpt]
# The router reports no violation for a net that it never routed, so every signal net with two pins
# or more must have wires.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "route_fix: $left violations, $antenna_nets antenna nets, [llength $unrouted] unrouted nets,\
    [expr {[clock seconds] - $start}] s"

set problems [concat [placement_problems $build_dir/reports/8_route.check_placement.rpt] [supply_problems]]
if {[llength $unrouted]} { lappend problems "[llength $unrouted] signal nets without wires: [lrange $unrouted 0 9]" }
if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] { puts "FAIL $problem" }
    write_db $build_dir/8_route_failed_fix.odb
    exit 1
}
if {$left} {
    write_db $fix_db
    puts "route_fix: $left violations left, to be mended in a new session"
    exit 3
}
write_db $build_dir/8_route.odb
file delete -force $fix_db

# Extraction drops the router's patches, so it comes after the database is written.
foreach corner {ss ff} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
    write_spef $build_dir/8_route_$corner.spef
}
foreach corner {ss ff} { read_spef -corner $corner $build_dir/8_route_$corner.spef }
set_port_reference
report_stage 8_route
report_slack 8_route
report_functional 8_route
