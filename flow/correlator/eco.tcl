# Top-level ECO round on the routed database: diodes, slew, hold and setup repair on the extracted wires,
# closed by an incremental detailed route of the nets that it touched
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
source flow/correlator/antenna.tcl
set_thread_count $thread_count
set start [clock seconds]

source flow/correlator/libraries.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
# A round runs in two kinds of session (rules.mk). The repair session (ECO_PHASE unset or repair) reads
# ECO_IN, makes the edits, starts and ends the incremental global route, and writes
# ECO_OUT_repaired.odb. The route session (ECO_PHASE=route) reads that database, runs the incremental
# detailed route, and writes ECO_OUT.odb with its extracted wires. The detailed route has a session of
# its own because the router keeps its state after an error: in the third release 10.0 attempt
# (run record Release 10.0 build), the first round's route stopped with DRT-1231 on a pin without an
# access point, and the same session's second detailed_route began at the first one's 2,402
# violations and stayed near 2,450 from iteration 10 to 18. A route session that meets DRT-1231 takes
# out the wires around the pin, writes the repaired database again and ends with exit code 3, and
# make starts a new route session on it.
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "repair"}]
if {$phase ni {repair route}} { error "ECO_PHASE must be repair or route, not $phase" }
set repaired_db $build_dir/${eco_out}_repaired.odb
if {$phase eq "repair"} {
    file delete -force $repaired_db
    read_db $build_dir/$eco_in.odb
} else {
    read_db $repaired_db
}
set ::clock_tree_built 1
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding
pad_clock_cells
if {$phase eq "repair"} {
    foreach corner {ss ff} { read_spef -corner $corner $build_dir/${eco_in}_$corner.spef }
    set_port_reference
}
set block [ord::get_db_block]

# what is left to repair on the extracted wires: antenna nets, slew and capacitance pins at ss,
# and hold at ss and ff with the test pins free (the flow SDC), as sign-off times it in shift mode.
# Hold counts at both corners: where a capture clock comes late, ss misses by more than ff (sign-off
# of b6a4ce2's build: -0.599 ns at ss, -0.321 ns at ff on one scan input).
proc eco_misses {tag} {
    global build_dir
    set antenna [check_antennas -report_file $build_dir/reports/$tag.antenna.rpt]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    set hold_ss [worst_slack -min -corner ss]
    set hold_ff [worst_slack -min -corner ff]
    puts [format "%s: %d antenna nets, %d slew and %d capacitance pins, hold WNS %.3f ns at ss, %.3f ns at ff" \
        $tag $antenna $slew $cap $hold_ss $hold_ff]
    report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/$tag.electrical.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 \
        > $build_dir/reports/$tag.hold.rpt
    return [list $antenna $slew $cap [expr {min($hold_ss, $hold_ff)}]]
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

# Nets with a pin over the slew or capacitance limit on the extracted wires, clock nets with them when
# with_clocks is set. The resizer's repair_design is not used here. It sizes from placement estimates
# for the nets that it changes (EST-0027) and reported such nets repaired without change, and a
# long-wire repeater that it planned was legalized 117 um away, where it drove 0.28 pF with 2.3 ns of
# slew.
proc slow_nets {{with_clocks 0}} {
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
        if {$net eq "NULL" || (!$with_clocks && [$net getSigType] eq "CLOCK")} continue
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

# A slow net's driver first takes the smallest larger size of its own function (up to 16) that brings
# every pin of the net to eco_slew_target or below, or else the largest. A resized cell keeps its net,
# so its slew is timed here on the same extracted wire, and the hold repair that follows sees the new
# arrival at a clock net's sinks; a split's new nets have placement estimates only, and a split of the
# last round is timed by no round after it (sign-off of b6a4ce2's build: 1.826 ns at the input of the
# last round's split repeater, and 1.227 ns at the input of a clock leaf buffer, whose net was left
# alone). On the detailed route of 2225c34's build, the largest size took three of the four slow nets'
# worst pin from 1.17 to 1.37 ns down to 0.43 to 0.94 ns (run record Release 11.0 build, Slow nets
# and their drivers). Clock nets are sized and never split. A driver that the flow must not touch (a
# partition's clock pin buffer), a port or a macro stays as it is.
set eco_slew_target 0.85
proc net_worst_slew {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        set pin [get_pins -quiet [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
proc upsize_driver {net} {
    global eco_slew_target dont_use
    set driver NULL
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || ![regexp {^(.*)_([0-9]+)$} $master -> base size]} { return 0 }
    set sizes {}
    foreach cell [get_lib_cells */${base}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other] || $other <= $size || $other > 16} continue
        set banned 0
        foreach pattern $dont_use { if {[string match $pattern $name]} { set banned 1 } }
        if {!$banned} { lappend sizes [list $other $name] }
    }
    if {![llength $sizes]} { return 0 }
    set before [net_worst_slew $net]
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach row [lsort -integer -index 0 $sizes] {
        replace_cell [get_cells $inst_name] [lindex $row 1]
        if {[net_worst_slew $net] <= $eco_slew_target} break
    }
    puts [format "upsize %s %s -> %s on %s (%s): worst pin %.3f -> %.3f ns" $inst_name $master [lindex $row 1] \
        [$net getName] [$net getSigType] $before [net_worst_slew $net]]
    return 1
}

# The delay cells barred from each pass of the hold repair (see the repair below).
set eco_hold_banned {
    {}
    {sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s4s_1
     sky130_fd_sc_hd__dlymetal6s6s_1 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2}
    {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*}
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

# Antenna buffers of a round: a gate pin over the antenna ratio at the start of this round and of the
# previous one, whose diodes did not clear it, gets a buffer of its own (buffer_antenna_pins,
# flow/correlator/antenna.tcl); the router's repair leaves a net that has diodes alone (GRT-0243). On
# release 3.0's routed top, u_slice2/hit_beat[138] kept a met3 ratio of 859 against 400 through four
# rounds: the partition's abstract gives its pins no diode area, and the router reached the diodes
# beside the pin through met4, so they did not count for the met3 wire.

# The round's incremental detailed route. On a pin without an access point (DRT-1231) the wires of the
# nets around it are taken out, the database is written again and the session ends with exit code 3,
# so that make routes it in a new session (see the head of this file). In the release 5.0 attempt it
# stopped with DRT-1231 on u_coincidence/_1585_/RESET_B, whose net the round was routing again beside
# wires that it kept: from the database saved before that route, it stopped the same way with the two
# new diodes beside the flop taken out, and routed past that point with the wires of the 43 nets around
# the flop taken out (run record Top-level ECO).
# Its iterations end at 29, as the route stage's do, and violations left then are mended on the
# routed database by route_fix.tcl (rules.mk). The first round of ec96cce's build held 2 or 3
# violations from iteration 22 on, through stubborn-tile iterations of about 2.5 minutes each, on
# the way to the router's default end at 64 (run record Release 11.0 build).
proc route_round {drc_report} {
    global block repaired_db
    if {![catch {tee -variable output [list detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 29]} message]} { return }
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
    write_db $repaired_db
    puts "$::eco_out: no access point on $pin; the wires of $ripped nets around it taken out, to be routed in a new session"
    exit 3
}

# One round a run: ECO_IN is the routed database that it reads, with its SPEF of each corner, and
# ECO_OUT the one that it writes. A round with nothing to repair writes its input unchanged.
set drc_report $build_dir/reports/$eco_out.drc.rpt
if {$phase eq "repair"} {
    report_slack ${eco_out}_before
    report_functional ${eco_out}_before
    lassign [eco_misses ${eco_out}_before] antenna_nets slew_pins cap_pins hold_wns
    # Hold is repaired below its margin, not only below zero: closure run 2 ended its rounds at +0.019 ns
    # at ff in the flow's view, and the sign-off run, with its own extraction and one corner a session,
    # found -0.006 ns on readout_ready into the stream slice (the margin's size: backend.tcl).
    # Setup is repaired below its own margin in functional mode (the test pins held at 0, as
    # report_functional times it): on release 6.0's routed top the detailed route had left -0.013 ns on
    # u_slice3/candidate1[5] into the candidate merge, where the global route had +0.047 ns, and a hold
    # buffer hung on one of its nets in the first round took it to -0.042 ns, which sign-off found too.
    set setup_wns [functional_setup_wns]
    puts [format "%s: functional ss setup WNS %.3f ns" ${eco_out}_before $setup_wns]
    set repair [expr {$antenna_nets > 0 || $slew_pins > 0 || $cap_pins > 0 || $hold_wns < $eco_hold_margin ||
        $setup_wns < $eco_setup_margin}]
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
            fix_spares $eco_out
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
            puts "$eco_out: [buffer_antenna_pins $persistent $eco_split_cell antenna_buf_$eco_out] pins over the antenna ratio after a round of diodes get a buffer"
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
        set upsized 0
        foreach net [slow_nets 1] { incr upsized [upsize_driver $net] }
        puts "$eco_out: $upsized drivers of slow nets upsized"
        set split 0
        foreach net [slow_nets] { incr split [split_net $net $eco_split_cell $split] }
        puts "$eco_out: $split nets split by a repeater halfway along their route"
        # Hold in up to three passes, each with shorter hold buffers than the one before. The resizer
        # puts a hold buffer on a load pin only where the pin's setup slack on each edge is above the
        # buffer's delay at ss, and picks the delay cell with the most delay for its area. A scan
        # input fed by a flop with a clear takes the core reset's path through that clear arc on its
        # falling edge, at about 1 ns of setup slack, below the 1.2 to 1.45 ns of that delay cell, so
        # such inputs took none. On 2225c34's routed top one pass inserted 7 hold buffers and left
        # hold at -0.011 ns at ss and -0.123 ns at ff, the second pass took it to +0.240 ns and
        # -0.036 ns, and the third added 13 buffers; the pin left, u_record_builder/_211_/SCD, has
        # 0.288 ns of setup slack on its falling edge (run record Release 11.0 build, Hold repair
        # and the clear arcs).
        foreach banned $eco_hold_banned {
            if {min([worst_slack -min -corner ss], [worst_slack -min -corner ff]) >= $eco_hold_margin} break
            set cells [get_lib_cells [lmap name $banned {string cat */ $name}]]
            if {[llength $banned]} { set_dont_use $cells }
            repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
            if {[llength $banned]} { unset_dont_use $cells }
            puts [format "%s: hold repair with %d delay cells barred: hold WNS %.3f ns at ss, %.3f ns at ff" $eco_out \
                [llength $banned] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
        }
        # Setup after hold, by sizing cells and swapping pins only: a resized cell keeps its nets, so
        # every wire's extracted parasitics still stand, and no new net is left to placement estimates.
        # The paths below the margin are logic in the candidate merge, with an or3_2 of 1.79 ns on
        # release 6.0's, not long wires. Hold buffers of the next round may not take setup below zero.
        set_case_analysis 0 [get_ports $test_pins]
        if {[worst_slack -max -corner ss] < $eco_setup_margin} {
            repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
                -skip_buffer_removal
        }
        puts [format "%s: functional ss setup WNS %.3f ns after repair on the extracted wires" $eco_out \
            [worst_slack -max -corner ss]]
        unset_case_analysis [get_ports $test_pins]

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
        write_db $repaired_db
        puts "$eco_out: repaired, [expr {[clock seconds] - $start}] s; the detailed route follows in a session of its own"
        exit 0
    }
    set violations 0
    set unrouted {}
} else {
    set repair 1
    route_round $drc_report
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
    # the route session read no parasitics before this point
    set_port_reference
} else {
    foreach corner {ss ff} { file copy -force $build_dir/${eco_in}_$corner.spef $build_dir/${eco_out}_$corner.spef }
}
report_stage $eco_out
report_slack $eco_out
report_functional $eco_out
eco_misses $eco_out
