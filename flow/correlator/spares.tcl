# Spare cell groups for metal-only changes, sited by the top's own registers after global placement
set block [ord::get_db_block]
set db [ord::get_db]

# one group's cells, besides its tie cell
set spare_masters {
    sky130_fd_sc_hd__sdfrtp_1 2
    sky130_fd_sc_hd__nand2_1 2
    sky130_fd_sc_hd__nor2_1 2
    sky130_fd_sc_hd__inv_1 2
    sky130_fd_sc_hd__mux2_1 1
    sky130_fd_sc_hd__and2_1 1
    sky130_fd_sc_hd__a21oi_1 1
    sky130_fd_sc_hd__o21ai_1 1
    sky130_fd_sc_hd__xor2_1 1
}

# Every register must end within 150 um of a group (Manhattan, centre to centre), and within 100 um
# in the candidate merge and coincidence cluster and by the readout registers. The cover aims 10 um
# inside both, since legalization and repair still move the registers and spread each group's cells.
set spare_limit 150.0
set spare_near_limit 100.0
set spare_margin 10.0
set spare_near_units {u_candidate_merge u_coincidence u_readout_buffer u_stream_slice u_record_builder}
set spare_pitch 10.0
# Targets keep four rows from a strip's edges, so that a group legalizes inside its strip.
set spare_edge 10.0

proc um {dbu} { ord::dbu_to_microns $dbu }

# registers, as {x y limit} in um, by their centres
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set limit $spare_limit
    if {[lindex [split [$inst getName] /] 0] in $spare_near_units} { set limit $spare_near_limit }
    lappend registers [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $limit]
}

# strips between the macro rows
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set rows [[$inst getMaster] getName] [list [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]] }
}
lassign [lsort -real -index 0 [dict values $rows]] lower upper
set die [$block getDieArea]
set strips [list [list [um [$die yMin]] [lindex $lower 0]] [list [lindex $lower 1] [lindex $upper 0]] [list [lindex $upper 1] [um [$die yMax]]]]

# candidate targets on a grid over the strips, each with the registers that it would cover
set bucket_width 150.0
set index 0
foreach register $registers {
    dict lappend buckets [expr {int([lindex $register 0] / $bucket_width)}] $index
    incr index
}
set targets {}
set covers {}
set die_width [um [$die xMax]]
foreach strip $strips {
    lassign $strip low high
    for {set y [expr {$low + $spare_edge}]} {$y <= $high - $spare_edge} {set y [expr {$y + $spare_pitch}]} {
        for {set x $spare_edge} {$x <= $die_width - $spare_edge} {set x [expr {$x + $spare_pitch}]} {
            set bucket [expr {int($x / $bucket_width)}]
            set covered {}
            foreach near [list [expr {$bucket - 1}] $bucket [expr {$bucket + 1}]] {
                if {![dict exists $buckets $near]} continue
                foreach index [dict get $buckets $near] {
                    lassign [lindex $registers $index] register_x register_y limit
                    if {abs($register_x - $x) + abs($register_y - $y) <= $limit - $spare_margin} { lappend covered $index }
                }
            }
            if {[llength $covered]} {
                lappend targets [list $x $y $low $high]
                lappend covers $covered
            }
        }
    }
}

# Greedy cover: each group goes where it covers the most registers still uncovered. Counts only fall,
# so a candidate's last count bounds its present one, and the search stops once no bound can win.
set uncovered [lrepeat [llength $registers] 1]
set left [llength $registers]
set counts [lmap covered $covers {llength $covered}]
set sites {}
while {$left > 0} {
    set best -1
    set best_count 0
    set index -1
    set order [lmap count $counts {list [incr index] $count}]
    foreach entry [lsort -integer -decreasing -index 1 $order] {
        lassign $entry index bound
        if {$bound <= $best_count} break
        set count 0
        foreach register [lindex $covers $index] { incr count [lindex $uncovered $register] }
        lset counts $index $count
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
    }
    if {$best < 0} {
        puts "Error: $left registers lie beyond reach of every spare target"
        exit 1
    }
    foreach register [lindex $covers $best] {
        if {[lindex $uncovered $register]} {
            lset uncovered $register 0
            incr left -1
        }
    }
    lset counts $best 0
    lappend sites [lindex $targets $best]
}

# Each register goes to the group that leaves it the most room inside its limit, and each group then
# moves to where its least room is largest. With u = x + y and v = x - y the Manhattan distance is
# the larger of the u and v differences, so that point lies midway in both.
proc room {register x y} {
    lassign $register register_x register_y limit
    expr {$limit - abs($register_x - $x) - abs($register_y - $y)}
}
set served [lrepeat [llength $sites] {}]
foreach register $registers {
    set best 0
    set best_room -Inf
    set index 0
    foreach site $sites {
        set site_room [room $register {*}[lrange $site 0 1]]
        if {$site_room > $best_room} {
            set best $index
            set best_room $site_room
        }
        incr index
    }
    lset served $best [concat [lindex $served $best] [list $register]]
}
set least Inf
set index 0
foreach site $sites group $served {
    lassign $site x y low high
    if {![llength $group]} {
        incr index
        continue
    }
    set u_low -Inf
    set u_high Inf
    set v_low -Inf
    set v_high Inf
    foreach register $group {
        lassign $register register_x register_y limit
        set u [expr {$register_x + $register_y}]
        set v [expr {$register_x - $register_y}]
        set u_low [expr {max($u_low, $u - $limit)}]
        set u_high [expr {min($u_high, $u + $limit)}]
        set v_low [expr {max($v_low, $v - $limit)}]
        set v_high [expr {min($v_high, $v + $limit)}]
    }
    set u [expr {($u_low + $u_high) / 2}]
    set v [expr {($v_low + $v_high) / 2}]
    set new_x [expr {min(max(($u + $v) / 2, $spare_edge), $die_width - $spare_edge)}]
    set new_y [expr {min(max(($u - $v) / 2, $low + $spare_edge), $high - $spare_edge)}]
    set old_room [tcl::mathfunc::min {*}[lmap register $group {room $register $x $y}]]
    set new_room [tcl::mathfunc::min {*}[lmap register $group {room $register $new_x $new_y}]]
    if {$new_room > $old_room} {
        lset sites $index [list $new_x $new_y $low $high]
        set old_room $new_room
    }
    set least [expr {min($least, $old_room)}]
    incr index
}
puts [format "%d spare groups cover %d registers, with %.1f um to spare at least" [llength $sites] [llength $registers] $least]

# fences still standing, by their outline: a group inside one joins it, so that legal placement keeps it there
set fences {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [$region getBoundaries]
    set outline [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    lappend fences $group $outline
}

# Each group is laid out in short rows round its target and tied low through its own tie cell, the
# flops' clock and reset included, so that they hold their state and stay off the clock trees. The
# stage's two detailed placements legalize them, and it fixes them after the second.
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set group_width [ord::microns_to_dbu 24.0]
set power [$block findNet VPWR]
set ground [$block findNet VGND]
set spare_cells {}
set spare_flops {}
set spare_nets {}
set number 0
foreach target $sites {
    lassign $target x y
    set name [format spare_%02d $number]
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm LO] connect $low
    lappend spare_nets $low
    set members [list]
    dict for {master count} $spare_masters {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_[regsub {^sky130_fd_sc_hd__} $master ""]_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} { $iterm connect $low }
            }
            if {[$inst findITerm CLK] ne "NULL"} { lappend spare_flops $inst }
            lappend members $inst
        }
    }
    lappend members $tie

    set layout {}
    set widths {0}
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {[lindex $widths end] > 0 && [lindex $widths end] + $width > $group_width} { lappend widths 0 }
        lappend layout $inst [lindex $widths end] [expr {[llength $widths] - 1}]
        lset widths end [expr {[lindex $widths end] + $width + $site_width}]
    }
    set y0 [expr {round(([ord::microns_to_dbu $y] - [llength $widths] * $row_height / 2) / $row_height) * $row_height}]
    foreach {inst offset row} $layout {
        set x0 [expr {round(([ord::microns_to_dbu $x] - ([lindex $widths $row] - $site_width) / 2) / $site_width) * $site_width}]
        $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $row_height}]
        $inst setPlacementStatus PLACED
    }

    set fence none
    foreach {group outline} $fences {
        lassign $outline x_low y_low x_high y_high
        set x_dbu [ord::microns_to_dbu $x]
        set y_dbu [ord::microns_to_dbu $y]
        if {$x_dbu >= $x_low && $x_dbu <= $x_high && $y_dbu >= $y_low && $y_dbu <= $y_high} {
            foreach inst $members { $group addInst $inst }
            set fence [$group getName]
        }
    }
    puts [format "%s: %d cells at (%.1f, %.1f) um, fence %s" $name [llength $members] $x $y $fence]
    lappend spare_cells {*}$members
    incr number
}

# Supplies go on before dont-touch, since a global connection skips a dont-touch cell.
foreach inst $spare_cells {
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] POWER { $iterm connect $power } GROUND { $iterm connect $ground }
    }
    $inst setDoNotTouch 1
}
# The tie nets stay free: antenna repair stopped on a dont-touch one (ODB-0373) and left its
# diodes unplaced.
