# Channel steering on the top's first global route (grt.tcl).
# The record builder sits in the middle of the south strip and the read sequencer over channel 2-3,
# so the router takes the record north through channels 1-2 and 2-3 and the stream south through
# channel 2-3, and those two channels carry more signal nets than the plan's budget while channel
# 0-1 carries one (run record Top-level channel traffic). Holding back routing capacity in the
# channels moved the clock trunks as well, so here chosen signals are taken through another crossing
# by a fixed repeater placed there instead: the record through channel 0-1, the stream round the
# row's east end. On the routed top of release 7.0 the paths through the record's and the stream's
# crossing nets had 3.6 ns or more of setup slack at ss, which pays for the detour.
#
# A crossing is counted where a net's global-route guide spans the cut line halfway up the partition
# row (the routed check's line) inside a channel or a row end. A guide is a whole routing cell, so
# these counts run a few nets above the routed check's: 87 and 89 against 80 and 83 on release 7.0.

# No channel's guides may cross the row with more than steer_target nets, 8 under the plan's 64,
# since the guides count a few more nets than the routed wires; a row end takes at most
# steer_end_limit, about a third of its tracks. Each rule takes signals
# {from crossing, source instances, to crossing, order of the source's x}.
set steer_target 56
set steer_end_limit 20
set steer_cell sky130_fd_sc_hd__buf_4
# passes of steering and a new route
set steer_passes 3
set steer_rules {
    {2-3 u_readout_buffer/u_sequencer/* east decreasing}
    {1-2 u_record_builder/* 0-1 increasing}
    {2-3 u_record_builder/* 0-1 increasing}
}

# The partition row's cut line and the x range of each crossing, in database units.
proc steer_geometry {} {
    global steer_cut steer_row_low steer_row_high steer_gaps
    set block [ord::get_db_block]
    set boxes {}
    foreach index {0 1 2 3} {
        set inst [$block findInst u_slice$index]
        if {$inst eq "NULL"} { error "steer: no instance u_slice$index" }
        lappend boxes [$inst getBBox]
    }
    set steer_row_low [[lindex $boxes 0] yMin]
    set steer_row_high [[lindex $boxes 0] yMax]
    set steer_cut [expr {($steer_row_low + $steer_row_high) / 2}]
    set steer_gaps [dict create west [list [[$block getDieArea] xMin] [[lindex $boxes 0] xMin]]]
    foreach {west east} {0 1 1 2 2 3} {
        dict set steer_gaps $west-$east [list [[lindex $boxes $west] xMax] [[lindex $boxes $east] xMin]]
    }
    dict set steer_gaps east [list [[lindex $boxes 3] xMax] [[$block getDieArea] xMax]]
}

# an instance's centre on one axis, in database units
proc steer_centre {inst axis} {
    set box [$inst getBBox]
    return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# gap name -> the signal and clock nets whose guides cross its cut line
proc steer_crossings {} {
    global steer_cut steer_gaps
    set crossings [dict create]
    dict for {name range} $steer_gaps { dict set crossings $name {} }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set found {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box yMin] >= $steer_cut || [$box yMax] <= $steer_cut} continue
            dict for {name range} $steer_gaps {
                lassign $range low high
                if {[$box xMin] < $high && [$box xMax] > $low} { dict set found $name 1 }
            }
        }
        foreach name [dict keys $found] { dict lappend crossings $name $net }
    }
    return $crossings
}

proc steer_counts {crossings} {
    return [join [lmap name {west 0-1 1-2 2-3 east} {format "%s %d" $name [llength [dict get $crossings $name]]}] ", "]
}

# The net driven by the cell behind a chain of buffers, or "" for a port, an inverter or a clock.
proc steer_source_net {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return "" }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match steer_* [$inst getName]]} { return "" }
        if {![string match {sky130_fd_sc_hd__buf_*} $master]} {
            return [expr {[regexp {__(inv|clkinv|clkbuf)_} $master] ? "" : $net}]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Whether the buffers hung on a net drive a port, which flatten_buffers does not take out.
proc steer_tree_has_port {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match {sky130_fd_sc_hd__buf_*} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [steer_tree_has_port $out]} { return 1 }
    }
    return 0
}

# Free sites for the repeaters of one gap: on the far side of the cut line from the signals' sources,
# nearest the line first, with four free sites round each repeater, so that repair can size it up
# in place, and two from the gap's edges.
proc steer_sites {gap side master count} {
    global steer_cut steer_gaps
    set block [ord::get_db_block]
    lassign [dict get $steer_gaps $gap] gap_low gap_high
    set width [$master getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $gap_low || [$box xMin] >= $gap_high} continue
        if {$side eq "north" && [$box yMin] < $steer_cut} continue
        if {$side eq "south" && [$box yMax] > $steer_cut} continue
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $steer_cut)}] $row]
    }
    set sites {}
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set low [expr {max([$box xMin], $gap_low + 2 * $site_width)}]
        set high [expr {min([$box xMax], $gap_high - 2 * $site_width)}]
        # the row's cells, with four sites of margin each side
        set taken {}
        foreach inst [$block getInsts] {
            set ibox [$inst getBBox]
            if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax]} continue
            if {[$ibox xMax] <= $low || [$ibox xMin] >= $high} continue
            lappend taken [list [expr {[$ibox xMin] - 4 * $site_width}] [expr {[$ibox xMax] + 4 * $site_width}]]
        }
        set x [expr {$origin + int(ceil(double($low - $origin) / $site_width)) * $site_width}]
        while {$x + $width <= $high} {
            set clash ""
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clash [lindex $span 1] }
            }
            if {$clash ne ""} {
                set x [expr {$origin + int(ceil(double($clash - $origin) / $site_width)) * $site_width}]
                continue
            }
            lappend sites [list $x [$box yMin] [$row getOrient]]
            if {[llength $sites] >= $count} { return $sites }
            lappend taken [list $x [expr {$x + $width + 4 * $site_width}]]
            set x [expr {$x + $width + 4 * $site_width}]
        }
    }
    return $sites
}

# Takes each net's signal across the row at the gap: the buffers that repair hung on it go, and a
# fixed repeater just across the cut line from its source drives the loads on the far side. Returns
# how many signals it moved.
proc steer_signals {nets gap cell prefix} {
    global steer_cut steer_index
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    # each source's side of the row
    set moves {}
    foreach net $nets {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        set y [steer_centre [$driver getInst] y]
        lappend moves [list $net [expr {$y < $steer_cut ? "north" : "south"}]]
    }
    set moved 0
    foreach side {north south} {
        set group [lmap move $moves {expr {[lindex $move 1] eq $side ? [lindex $move 0] : [continue]}}]
        if {![llength $group]} continue
        set sites [steer_sites $gap $side $master [llength $group]]
        if {[llength $sites] < [llength $group]} {
            error "steer: [llength $sites] free sites in $gap for [llength $group] repeaters"
        }
        foreach net $group site $sites {
            flatten_buffers $net
            set far {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set y [steer_centre [$iterm getInst] y]
                if {($side eq "north" && $y > $steer_cut) || ($side eq "south" && $y < $steer_cut)} { lappend far $iterm }
            }
            if {![llength $far]} continue
            set name ${prefix}_$steer_index
            incr steer_index
            set inst [odb::dbInst_create $block $master $name]
            lassign $site x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set out [odb::dbNet_create $block ${name}_net]
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $out
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $out
            }
            incr moved
        }
    }
    global_connect
    return $moved
}

# Each rule takes signals from a crossing over the target, sources matching a pattern, in order of
# the source's x, to another crossing with room below its limit.
proc steer_channels {} {
    global steer_rules steer_target steer_end_limit steer_cell steer_index
    if {![info exists steer_index]} { set steer_index 0 }
    steer_geometry
    set crossings [steer_crossings]
    puts "steering: crossing nets in the guides before, [steer_counts $crossings]"
    set counts [dict create]
    dict for {name nets} $crossings { dict set counts $name [llength $nets] }
    set total 0
    foreach rule $steer_rules {
        lassign $rule from pattern to order
        set limit [expr {$to in {west east} ? $steer_end_limit : $steer_target}]
        set take [expr {min([dict get $counts $from] - $steer_target, $limit - [dict get $counts $to])}]
        if {$take <= 0} continue
        set candidates {}
        foreach net [dict get $crossings $from] {
            set source [steer_source_net $net]
            if {$source eq ""} continue
            set driver ""
            foreach iterm [$source getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            set inst [$driver getInst]
            if {![string match $pattern [$inst getName]] || [steer_tree_has_port $source]} continue
            lappend candidates [list [steer_centre $inst x] $source]
        }
        set chosen {}
        foreach candidate [lsort -integer -$order -index 0 $candidates] {
            set source [lindex $candidate 1]
            if {$source in $chosen} continue
            lappend chosen $source
            if {[llength $chosen] >= $take} break
        }
        set moved [steer_signals $chosen $to $steer_cell steer]
        puts "steering: $moved of [llength $candidates] signals from $pattern taken from $from to $to"
        dict incr counts $from -$moved
        dict incr counts $to $moved
        incr total $moved
    }
    return $total
}

# The steering repeaters that repair or legalization took out of their crossing, as problems.
proc steer_problems {} {
    global steer_gaps steer_cut
    steer_geometry
    set problems {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match steer_* [$inst getName]]} continue
        set x [steer_centre $inst x]
        set inside 0
        dict for {name range} $steer_gaps {
            lassign $range low high
            if {$x > $low && $x < $high} { set inside 1 }
        }
        if {!$inside} { lappend problems "steering repeater [$inst getName] has left its crossing" }
    }
    return $problems
}
