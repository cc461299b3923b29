# Top-level ECO round on the routed database: diodes, slew and hold repair on the extracted wires,
# closed by an incremental detailed route of the nets that it touched
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
set_thread_count $thread_count
set start [clock seconds]

source flow/correlator/libraries.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $build_dir/$eco_in.odb
set ::clock_tree_built 1
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding
foreach corner {ss ff} { read_spef -corner $corner $build_dir/${eco_in}_$corner.spef }
set block [ord::get_db_block]

# what is left to repair on the extracted wires: antenna nets, slew and capacitance pins at ss,
# and hold at ff with the test pins free (the flow SDC), as sign-off times it in shift mode
proc eco_misses {tag} {
    global build_dir
    set antenna [check_antennas -report_file $build_dir/reports/$tag.antenna.rpt]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    set hold [worst_slack -min -corner ff]
    puts [format "%s: %d antenna nets, %d slew and %d capacitance pins, ff hold WNS %.3f ns" \
        $tag $antenna $slew $cap $hold]
    report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/$tag.electrical.rpt
    report_checks -corner ff -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 \
        > $build_dir/reports/$tag.hold.rpt
    return [list $antenna $slew $cap $hold]
}

# Cells, their masters, locations and nets, to find what a round changed.
proc cell_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
        }
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $table
}

# Signal nets with a pin over the slew or capacitance limit on the extracted wires. A clock net is
# left to the clock tree stage: split here, its sinks' later clock was not seen by the hold repair
# that followed (the new nets have no wires yet), and hold at ff fell to -0.175 ns. On the routed top these
# are long nets, some of which the global router sent round the SRAM row through the north strip on
# met1 and met2 (run record Top-level ECO), where the wire's resistance, not the driver, makes the
# slew: a stronger driver does not help. The resizer's repair_design is not used here. It sizes from
# placement estimates for the nets that it changes (EST-0027) and reported such nets repaired
# without change, and a long-wire repeater that it planned was legalized 117 um away, where it
# drove 0.28 pF with 2.3 ns of slew.
proc slow_nets {} {
    tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        # The database net is taken from the pin: a bus net's name is escaped in the database and not
        # in the timer, and findNet with the timer's name had skipped dout0[28] of an SRAM.
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            if {[get_ports -quiet $name] ne ""} continue
            error "slow_nets: no pin or port $name"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

# A repeater halfway along such a net's route to its far loads: of the net's route guides clear of
# the macros, the one whose centre is about as far from the driver as from the far loads' centre.
# Each half then has half the wire's resistance and capacitance. Loads within split_near of the
# driver stay on the driver: on run 3a's routed top (run record Top-level ECO) a net had four loads
# beside its driver in the band and one across the SRAM row, whose route went round through an SRAM
# channel 600 um away. A repeater for all five put the band's loads at the far end of that detour,
# each round split the far half again, and after four rounds they had 3.35 ns of slew.
# The new cells' and nets' names start with a letter, as a Verilog identifier must: the written
# netlist does not escape a top-level name such as 8_eco1_split_1.
proc split_net {net cell index} {
    global macro_boxes split_near
    set driver {}
    set near {}
    set far {}
    foreach term [$net getITerms] {
        set box [$term getBBox]
        if {[$term isOutputSignal]} { set driver [list [$box xCenter] [$box yCenter]] }
    }
    if {$driver eq {}} { return 0 }
    lassign $driver driver_x driver_y
    set limit [ord::microns_to_dbu $split_near]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set box [$term getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} { lappend near $term } else { lappend far [list $term $x $y] }
    }
    # With every load near the driver, the net is split for all of them.
    if {$far eq {}} {
        set far [lmap term $near {set box [$term getBBox]; list $term [$box xCenter] [$box yCenter]}]
        set near {}
    }
    if {$far eq {}} { return 0 }
    set load_x 0
    set load_y 0
    foreach load $far { set load_x [expr {$load_x + [lindex $load 1]}]; set load_y [expr {$load_y + [lindex $load 2]}] }
    set load_x [expr {$load_x / [llength $far]}]
    set load_y [expr {$load_y / [llength $far]}]
    set best {}
    set best_score {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set clear 1
        foreach macro $macro_boxes {
            lassign $macro x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set clear 0; break }
        }
        if {!$clear} continue
        set from_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set from_loads [expr {abs($x - $load_x) + abs($y - $load_y)}]
        set score [expr {abs($from_driver - $from_loads) - 0.1 * ($from_driver + $from_loads)}]
        if {$best_score eq {} || $score < $best_score} {
            set best_score $score
            set best [list $x $y]
        }
    }
    if {$best eq {}} { return 0 }
    lassign $best x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set pins {}
    foreach load $far {
        set term [lindex $load 0]
        set pin [get_pins -quiet [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
        if {$pin eq ""} { error "split_net: no timing pin for [[$term getInst] getName]/[[$term getMTerm] getName]" }
        lappend pins $pin
    }
    puts "split [$net getName] at $location: [llength $far] far loads, [llength $near] left on the driver"
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name split_${::eco_out}_$index -net_name split_net_${::eco_out}_$index
    return 1
}

# Gate pins over the antenna ratio in an antenna report, as a list of instance/pin names.
proc antenna_pins {report} {
    set pins [dict create]
    if {![file exists $report]} { return {} }
    set file [open $report]
    set pin {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Net: } $line]} { set pin {}; continue }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} { set pin $name; continue }
        if {$pin ne {} && [string match {*(VIOLATED)*} $line]} { dict set pins $pin 1 }
    }
    close $file
    return [dict keys $pins]
}

# The database pin of an instance/pin name from an antenna report.
proc report_term {name} {
    global block
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "antenna pin $name: no instance" }
    set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$term eq "NULL"} { error "antenna pin $name: no such pin" }
    return $term
}

# A gate pin over the antenna ratio at the start of this round and of the previous one: the diodes
# of that round did not clear it, and the router's repair leaves a net that has diodes alone
# (GRT-0243). On release 3.0's routed top, u_slice2/hit_beat[138] kept a met3 ratio of 859 against
# 400 through four rounds: the partition's abstract gives its pins no diode area, and the router
# reached the diodes beside the pin through met4, so they did not count for the met3 wire. Such a pin
# gets a buffer of its own beside it (outside the partition for a partition pin). The pin's wire is
# then a few microns long, and the long wire ends at the buffer's input, whose gate area (0.7425 um2
# for buf_8, against 0.126 um2 at a partition input) divides its ratio by about six.
proc buffer_antenna_pins {pins cell} {
    global block
    set index 0
    foreach name $pins {
        set term [report_term $name]
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq $::diode_cell} continue
        set box [$term getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        if {[[$inst getMaster] isBlock]} {
            # just outside the edge of the partition that the pin lies on
            set edge [$inst getBBox]
            set gap [ord::microns_to_dbu 3]
            set sides [list \
                [list [expr {$y - [$edge yMin]}] $x [expr {[$edge yMin] - $gap}]] \
                [list [expr {[$edge yMax] - $y}] $x [expr {[$edge yMax] + $gap}]] \
                [list [expr {$x - [$edge xMin]}] [expr {[$edge xMin] - $gap}] $y] \
                [list [expr {[$edge xMax] - $x}] [expr {[$edge xMax] + $gap}] $y]]
            lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y
        }
        set pin [get_pins -quiet [string map {\\ {}} $name]]
        if {$pin eq ""} { error "buffer_antenna_pins: no timing pin for $name" }
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts "antenna buffer for $name at $location on [[$term getNet] getName]"
        insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
            -buffer_name antenna_buf_${::eco_out}_$index -net_name antenna_net_${::eco_out}_$index
        incr index
    }
    return $index
}

# The round's incremental detailed route, again after ripping up the wires around a pin that it
# finds no access point on. In the release 5.0 attempt it stopped with DRT-1231 on
# u_coincidence/_1585_/RESET_B, whose net the round was routing again beside wires that it kept:
# from the database saved before that route, it stopped the same way with the two new diodes beside
# the flop taken out, and routed past that point with the wires of the 43 nets around the flop
# taken out (run record Top-level ECO).
proc route_round {drc_report} {
    global block
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        if {![catch {tee -variable output [list detailed_route -output_drc $drc_report -verbose 1]} message]} { return $attempt }
        if {![regexp {Pin (\S+) does not have access point} $output -> pin]} { error $message }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "$message: no instance for $pin" }
        set box [$inst getBBox]
        set reach [ord::microns_to_dbu 10]
        set rows [ord::microns_to_dbu 5.44]
        set ripped 0
        foreach other [$block getInsts] {
            set near [$other getBBox]
            if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
                [$near yMax] < [$box yMin] - $rows || [$near yMin] > [$box yMax] + $rows} continue
            foreach term [$other getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr ripped
                }
            }
        }
        puts "$::eco_out: no access point on $pin; the wires of $ripped nets around it taken out, routing again"
    }
    error "$::eco_out: the detailed route found pins without access points four times"
}

# One round a run: ECO_IN is the routed database that it reads, with its SPEF of each corner, and
# ECO_OUT the one that it writes. A round with nothing to repair writes its input unchanged.
set drc_report $build_dir/reports/$eco_out.drc.rpt
report_slack ${eco_out}_before
report_functional ${eco_out}_before
lassign [eco_misses ${eco_out}_before] antenna_nets slew_pins cap_pins hold_wns
# Hold is repaired below its margin, not only below zero: closure run 2 ended its rounds at +0.019 ns
# at ff in the flow's view, and the sign-off run, with its own extraction and one corner a session,
# found -0.006 ns on readout_ready into the stream slice (the margin's size: backend.tcl).
set repair [expr {$antenna_nets > 0 || $slew_pins > 0 || $cap_pins > 0 || $hold_wns < $eco_hold_margin}]
if {$repair} {
    set before [cell_table]

    # Diodes first, on the nets over the ratio of the routed wires, so that repair below sees their
    # load (diodes put in after the last repair broke the slew limit on the routed top of closure
    # run 1). With routed wires the router's repair locks every other cell and reroutes only the
    # nets that it touched.
    if {$antenna_nets > 0} {
        if {[catch {repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin} message]} {
            puts "$eco_out: antenna repair: $message"
        }
    }
    global_route -start_incremental
    # From the second round on, a pin still over the ratio after a round of diodes gets a buffer
    # (buffer_antenna_pins). The first round is left to diodes alone. A pin first over the ratio
    # at the start of round N is buffered in round N+1 at the earliest, hence five rounds. The
    # buffers go in after the incremental route has started, as the split repeaters do: put in
    # before it (b31cf29), the nets between a buffer and a pin in the same routing cell got no
    # route guide, and release 4.0 left two of them unrouted with no routing violation reported.
    set persistent {}
    if {$eco_in ne "8_route"} {
        set kept [antenna_pins $build_dir/reports/${eco_in}_before.antenna.rpt]
        foreach pin [antenna_pins $build_dir/reports/${eco_out}_before.antenna.rpt] {
            if {$pin in $kept} { lappend persistent $pin }
        }
    }
    if {[llength $persistent]} {
        puts "$eco_out: [buffer_antenna_pins $persistent $eco_split_cell] pins over the antenna ratio after a round of diodes get a buffer"
    }
    # Slew, capacitance and hold on the extracted wires. The resizer estimates the nets that it makes
    # from placement (EST-0027), and the extracted wires stand for the rest. Setup is met with margin,
    # so hold buffers may not take it below zero.
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set split 0
    foreach net [slow_nets] { incr split [split_net $net $eco_split_cell $split] }
    puts "$eco_out: $split nets split by a repeater halfway along their route"
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0

    # Only new, resized and diode cells may move in legal placement; every other placed cell is
    # locked around it, so that none lands under another net's routed wires.
    set locked {}
    set planned [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} { dict set planned $name [$inst getLocation] }
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Every net that touches a new, resized, moved or removed cell loses its wires and is routed again.
    set touched [dict create]
    set added 0
    set changed_cells 0
    set far {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set changed 1
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
            if {$location ne [$inst getLocation]} {
                lassign $location x y
                lassign [$inst getLocation] new_x new_y
                set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
                if {$moved > 20} { lappend far "$name [format %.1f $moved] um" }
            }
            dict unset before $name
        } else {
            incr added
            lassign [dict get $planned $name] x y
            lassign [$inst getLocation] new_x new_y
            set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
            if {$moved > 20} { lappend far "$name [format %.1f $moved] um" }
        }
        if {!$changed} continue
        incr changed_cells
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    dict for {name figures} $before {
        foreach net_name [lindex $figures 2] { dict set touched $net_name 1 }
    }
    set rewired 0
    foreach net_name [dict keys $touched] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts "$eco_out: $added cells added, $changed_cells new, resized or moved, [dict size $before] removed,\
        $rewired nets to route again; [llength $far] cells legalized over 20 um from where they were planned or stood: [lrange $far 0 9]"
    global_route -end_incremental -congestion_report_file $build_dir/reports/$eco_out.congestion.rpt

    set attempts [route_round $drc_report]
    if {$attempts} { puts "$eco_out: routed after $attempts rip-ups around pins without access" }
    global_connect
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    # The router reports no violation for a net that it never routed, so every signal net with two
    # pins or more must have wires.
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
} else {
    set violations 0
    set unrouted {}
}
puts "$eco_out: [expr {$repair ? "repaired" : "nothing to repair"}], $violations routing violations,\
    [expr {[clock seconds] - $start}] s"

set problems [concat [placement_problems $build_dir/reports/$eco_out.check_placement.rpt] [supply_problems]]
if {$violations} { lappend problems "$violations routing violations (see $drc_report)" }
if {[llength $unrouted]} { lappend problems "[llength $unrouted] signal nets without wires: [lrange $unrouted 0 9]" }
if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] { puts "FAIL $problem" }
    write_db $build_dir/${eco_out}_failed.odb
    exit 1
}
write_db $build_dir/$eco_out.odb

# Extraction drops the router's patches, so it comes after the database is written.
if {$repair} {
    foreach corner {ss ff} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
        write_spef $build_dir/${eco_out}_$corner.spef
    }
    foreach corner {ss ff} { read_spef -corner $corner $build_dir/${eco_out}_$corner.spef }
} else {
    foreach corner {ss ff} { file copy -force $build_dir/${eco_in}_$corner.spef $build_dir/${eco_out}_$corner.spef }
}
report_stage $eco_out
report_slack $eco_out
report_functional $eco_out
eco_misses $eco_out
