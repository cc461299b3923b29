# Top-level detailed route, last violations: mends the routing violations that the detailed route of a
# stage left on its routed database, in sessions of their own (rules.mk). The stage is ROUTE_FIX_STAGE:
# 8_route (route.tcl, the default) or an ECO round (eco.tcl), whose failed route is STAGE_failed.odb
# with its report reports/STAGE.drc.rpt. Each session reads the routed database, takes out the wires of
# the signal nets named in a violation, and routes them again while every other wire stays. With no
# violation left it writes STAGE.odb with its extracted wires, as the stage does; with some left it
# writes the database for the next session and ends with exit code 3. A new session is used because
# the router keeps its state after a run (eco.tcl gives the case).
#
# In a new session on a routed database the router's first three iterations route only the nets without
# wires and keep every other wire as it stands; later iterations rip up and route again around each
# violation. So the fewer nets are taken out, the less there is to mend. On the routed top of release
# 11.0, with its 12 violations (run record Release 11.0 build, Mending the last violations): a session
# that took nothing out kept the 12; taking out the 8 signal nets named in them gave 132 after the first
# iteration; taking out the 142 nets with a pin within 10 um gave 2,493, and 2,672 with the 6 cells
# under the violations moved as well; and with the moves followed by an incremental global route,
# 18,146, close to a new route of the whole top.
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
# fourteen threads, fixed, as route.tcl, so that a session repeats exactly
set_thread_count 14
set start [clock seconds]

source flow/correlator/libraries.tcl
# The first session reads route.tcl's database and report, a later one those of the session before it.
# A session that stopped on a pin without an access point leaves no report: the next one takes nothing
# more out and routes the nets that have no wires.
set stage [expr {[info exists ::env(ROUTE_FIX_STAGE)] ? $::env(ROUTE_FIX_STAGE) : "8_route"}]
if {![regexp {^8_(route|eco[1-4]?)$} $stage]} { error "route_fix: ROUTE_FIX_STAGE $stage is not 8_route or an ECO round" }
set fix_db $build_dir/${stage}_fix.odb
set drc_report $build_dir/reports/${stage}_fix.drc.rpt
if {[file exists $fix_db]} {
    read_db $fix_db
    set last_report [expr {[file exists $drc_report] ? $drc_report : ""}]
} else {
    read_db $build_dir/${stage}_failed.odb
    set last_report $build_dir/reports/$stage.drc.rpt
}
set ::clock_tree_built 1
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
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

if {$last_report ne ""} {
    set violations [route_violations $last_report]
    puts "route_fix: [llength $violations] violations in $last_report"
    if {[llength $violations] == 0} { error "route_fix: no violation to mend in $last_report" }
} else {
    set violations {}
    puts "route_fix: the session before stopped on a pin without an access point; nothing more is taken out"
}

# The signal nets named in the violations lose their wires. A name is written in the report as the
# database spells it; a supply net is not touched.
set taken {}
foreach violation $violations {
    lassign $violation box nets
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
        if {$net eq "NULL"} { error "route_fix: net $name of $last_report is not in the database" }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL" && [$net getName] ni $taken} {
            odb::dbWire_destroy [$net getWire]
            lappend taken [$net getName]
        }
    }
}
puts "route_fix: the wires of [llength $taken] nets taken out: $taken"
if {$last_report ne "" && [llength $taken] == 0} {
    error "route_fix: no signal net with wires in the violations of $last_report"
}

# The router's iterations end at 12 in a session; what is left goes to the next session. A new session
# computes the pins' access points with the kept wires in place, and on the route of e97f4e7 the first
# session stopped with DRT-1231 on u_anode_window/_5733_/RESET_B, a pin of a net that it had not taken
# out, 460 um from the violations. On a pin without an access point the wires of the nets around it are
# taken out, as the ECO rounds do (eco.tcl), and a new session routes them.
file delete $drc_report
if {[catch {tee -variable output [list detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 12]} message]} {
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} { error $message }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "$message: no instance for $pin" }
    set box [$inst getBBox]
    set reach [ord::microns_to_dbu 10]
    set rows [ord::microns_to_dbu 5.44]
    set ripped {}
    foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
            [$near yMax] < [$box yMin] - $rows || [$near yMin] > [$box yMax] + $rows} continue
        foreach term [$other getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend ripped [$net getName]
            }
        }
    }
    file delete $drc_report
    write_db $fix_db
    puts "route_fix: no access point on $pin; the wires of [llength $ripped] nets around it taken out, to be routed in a new session"
    exit 3
}
global_connect

set file [open $drc_report]
set left [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antenna_nets [check_antennas -report_file $build_dir/reports/$stage.antenna.rpt]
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

set problems [concat [placement_problems $build_dir/reports/$stage.check_placement.rpt] [supply_problems]]
if {[llength $unrouted]} { lappend problems "[llength $unrouted] signal nets without wires: [lrange $unrouted 0 9]" }
if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] { puts "FAIL $problem" }
    write_db $build_dir/${stage}_failed_fix.odb
    exit 1
}
if {$left} {
    write_db $fix_db
    puts "route_fix: $left violations left, to be mended in a new session"
    exit 3
}
write_db $build_dir/$stage.odb
file delete -force $fix_db

# Extraction drops the router's patches, so it comes after the database is written.
foreach corner {ss ff} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
    write_spef $build_dir/${stage}_$corner.spef
}
foreach corner {ss ff} { read_spef -corner $corner $build_dir/${stage}_$corner.spef }
set_port_reference
report_stage $stage
report_slack $stage
report_functional $stage
