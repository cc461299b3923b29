# Floorplan and scan targets of the top level and partition, placed or routed, with each figure
# usage: [CHECK_STAGE=routed] TOP_ODB=... PARTITION_ODB=... openroad -no_init -exit scripts/check_floorplan.tcl
source flow/common/scan.tcl
source flow/correlator/figures.tcl
set top_odb $::env(TOP_ODB)
set partition_odb $::env(PARTITION_ODB)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed routed}} { error "CHECK_STAGE must be placed or routed, not $stage" }

# each level's settings in an interpreter of its own, so that neither hides the other's
foreach level {correlator pattern_finder} {
    set settings($level) [interp create]
    $settings($level) eval {source flow/common/settings.tcl}
    $settings($level) eval [list source flow/$level/settings.tcl]
}
proc setting {level name} { $::settings($level) eval [list set $name] }

set utilization_tolerance 5.0
set failures 0
set open_items 0

# A failed check whose item is listed in signoff/pending prints as OPEN and leaves the exit status alone.
set pending {}
set channel [open signoff/pending]
foreach line [split [read $channel] "\n"] { if {[regexp {^(\S+)} $line -> item]} { lappend pending $item } }
close $channel

proc check {name body {item ""}} {
    if {[catch {uplevel 1 $body} figure]} {
        set result [list 0 "could not run: $figure"]
        set item ""
    } else {
        set result $figure
    }
    lassign $result ok text
    if {$ok} {
        set status PASS
    } elseif {$item ne "" && $item in $::pending} {
        set status OPEN
        append text ", open item $item"
        incr ::open_items
    } else {
        set status FAIL
        incr ::failures
    }
    puts [format "%s  %-28s %s" $status $name $text]
}
proc um {block value} { expr {double($value) / [$block getDbUnitsPerMicron]} }

# Standard-cell area in dbu2, taps, buffers and the clock tree included, fill and decap (class CORE SPACER) left out
proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

read_db $top_odb
set top [ord::get_db_block]
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $partition_odb
set part [[$partition_db getChip] getBlock]

set partition_name [setting correlator partition]
set sram_name [setting correlator sram]
set slices {}
set srams {}
foreach inst [$top getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] \
        $partition_name { lappend slices [list [$box xMin] $inst] } \
        $sram_name { lappend srams [list [$box xMin] $inst] }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
set die [$top getDieArea]

# utilization
check "partition utilization" {
    set core [$part getCoreArea]
    set value [expr {100.0 * [cell_area $part] / ([$core dx] * double([$core dy]))}]
    set target [expr {100 * [setting pattern_finder target_utilization]}]
    list [expr {abs($value - $target) <= $utilization_tolerance}] [format "%.1f%% of the core (target %.0f +/- %.0f)" $value $target $utilization_tolerance]
}
set strips [strip_figures $top]
set top_target [expr {100 * [setting correlator target_utilization]}]
if {$stage eq "placed"} {
    foreach strip {south band} {
        check "top $strip strip utilization" {
            set value [lindex [dict get $strips $strip] 2]
            list [expr {abs($value - $top_target) <= $utilization_tolerance}] [format "%.1f%% (target %.0f +/- %.0f)" $value $top_target $utilization_tolerance]
        } top_utilization
    }
} else {
    # Each macro row is taken across the whole core, since its channels and end gaps are keep-outs.
    check "top utilization" {
        set core [$top getCoreArea]
        set free [expr {double([$core dx]) * [$core dy]}]
        foreach row [list $slices $srams] {
            set low [tcl::mathfunc::min {*}[lmap inst $row {[$inst getBBox] yMin}]]
            set high [tcl::mathfunc::max {*}[lmap inst $row {[$inst getBBox] yMax}]]
            set free [expr {$free - double([$core dx]) * (min($high, [$core yMax]) - max($low, [$core yMin]))}]
        }
        set value [expr {100.0 * [cell_area $top] / $free}]
        list [expr {abs($value - $top_target) <= $utilization_tolerance}] [format "%.1f%% of %.0f um2 outside the macro rows (target %.0f +/- %.0f)" \
            $value [expr {$free / [$top getDbUnitsPerMicron] / [$top getDbUnitsPerMicron]}] $top_target $utilization_tolerance]
    } top_utilization
}
lassign [dict get $strips placed] height area value
puts [format "info  %-28s %.1f%% of %.0f um2 (north strip %.1f%%, %.0f um2 of cells in the channels)" "top placed area" \
    $value [expr {$height * [um $top [$die dx]]}] [lindex [dict get $strips north] 2] [lindex [dict get $strips channels] 1]]

# keep-outs and strips
proc gaps {block insts die} {
    set edges [list [$die xMin]]
    foreach inst $insts { lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax] }
    lappend edges [$die xMax]
    return [lmap {low high} $edges {um $block [expr {$high - $low}]}]
}
check "partition channels" {
    set channels [lrange [gaps $top $slices $die] 1 end-1]
    set nominal [setting correlator partition_channel]
    set ok [expr {[llength $slices] == 4}]
    foreach channel $channels { if {$channel > $nominal || $channel < $nominal - 1} { set ok 0 } }
    list $ok "[lmap value $channels {format %.2f $value}] um (at most $nominal, within 1 um)"
}
check "SRAM channels and gaps" {
    lassign [gaps $top $srams $die] west first middle second east
    set channel [setting correlator sram_channel]
    set gap [setting correlator sram_gap]
    set ok [expr {[llength $srams] == 4 && $first >= $channel && $first <= $channel + 1 && $second >= $channel &&
        $second <= $channel + 1 && $middle >= $gap && $west >= $gap && $east >= $gap}]
    list $ok [format "edge %.2f, pair %.2f, middle %.2f, pair %.2f, edge %.2f um" $west $first $middle $second $east]
}
check "soft blockages over gaps" {
    set uncovered 0
    foreach row [list $slices $srams] {
        set y [[[lindex $row 0] getBBox] yMin]
        set edges [list [$die xMin]]
        foreach inst $row { lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax] }
        lappend edges [$die xMax]
        # a sliver under one site holds no row and needs no blockage
        foreach {low high} $edges {
            if {[um $top [expr {$high - $low}]] < 0.46} continue
            set covered 0
            foreach blockage [$top getBlockages] {
                set box [$blockage getBBox]
                if {[$blockage isSoft] && [$box xMin] <= $low && [$box xMax] >= $high && [$box yMin] <= $y && [$box yMax] > $y} { set covered 1 }
            }
            if {!$covered} { incr uncovered }
        }
    }
    list [expr {$uncovered == 0}] "$uncovered channels or gaps without a soft blockage"
}
check "strip heights" {
    set south [lindex [dict get $strips south] 0]
    set band [lindex [dict get $strips band] 0]
    set north [lindex [dict get $strips north] 0]
    set sram_top [um $top [[[lindex $srams 0] getBBox] yMax]]
    set gcell [setting correlator gcell]
    set offset [expr {fmod($sram_top, $gcell)}]
    set ok [expr {$south > 0 && $band > 0 && $north >= [setting correlator north_strip_min] &&
        abs($offset - [setting correlator sram_top_offset]) < 0.01}]
    list $ok [format "south %.2f, band %.2f, north %.2f um; SRAM top %.2f um above a %.1f um boundary" $south $band $north $offset $gcell]
}
puts [format "info  %-28s %.2f x %.2f um, aspect ratio %.2f:1" die [um $top [$die dx]] [um $top [$die dy]] \
    [expr {double([$die dx]) / [$die dy]}]]

# routed channels and outline
if {$stage eq "routed"} {
    check "outline aspect ratio" {
        set ratio [expr {double([$die dx]) / [$die dy]}]
        list [expr {abs($ratio - 2.0) <= 0.2}] [format "%.2f:1 (%.1f x %.1f um) against about 2:1" $ratio [um $top [$die dx]] [um $top [$die dy]]]
    } outline_aspect

    # {name x_low x_high cut_y} of each partition channel and each SRAM pair's channel
    set channels {}
    foreach {row label pairs} [list $slices partitions {0 1 1 2 2 3} $srams SRAMs {0 1 2 3}] {
        set box [[lindex $row 0] getBBox]
        set cut [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach {west east} $pairs {
            set west_inst [lindex $row $west]
            set east_inst [lindex $row $east]
            lappend channels [list "$label $west-$east" [[$west_inst getBBox] xMax] [[$east_inst getBBox] xMin] $cut]
        }
    }

    # signal nets whose routed wires cross a channel's cut line, halfway up its macro row
    set crossing {}
    set routed_nets 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$top getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
        incr routed_nets
        set shapes [odb::dbWirePathItr]
        $shapes begin [$net getWire]
        set found {}
        while {[$shapes getNextPath $path]} {
            while {[$shapes getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                foreach channel $channels {
                    lassign $channel name low high cut
                    if {[$shape xMin] < $high && [$shape xMax] > $low && [$shape yMin] < $cut && [$shape yMax] > $cut} {
                        dict set found $name [[$shape getTechLayer] getName]
                    }
                }
            }
        }
        dict for {name layer} $found { dict lappend crossing $name $layer }
    }

    foreach channel $channels {
        lassign $channel name low high cut
        check "channel $name" {
            if {!$routed_nets} { error "no signal net of the top has routed wires" }
            set tracks 0
            foreach layer {met2 met4} {
                set grid [$top findTrackGrid [[ord::get_db_tech] findLayer $layer]]
                if {$grid eq "NULL"} { error "no $layer tracks" }
                foreach x [$grid getGridX] { if {$x >= $low && $x <= $high} { incr tracks } }
            }
            set layers [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : {}}]
            set nets [llength $layers]
            set by_layer [lmap layer {met1 met2 met3 met4} {format "%s %d" $layer [llength [lsearch -all $layers $layer]]}]
            set capacity [expr {$tracks / 2}]
            list [expr {$tracks > 0 && $nets <= $capacity}] [format "%.2f um, %d signal nets across (%s), at most %d: half of %d met2 and met4 tracks" \
                [um $top [expr {$high - $low}]] $nets [join $by_layer ", "] $capacity $tracks]
        } "channel_signals_[string map {{ } _} $name]"
    }
}

# pin sides
proc edge_of {block bterm} {
    set die [$block getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
foreach {edge patterns} {
    south {hit_data* hit_first anode_stub* l1a correlated_stub* readout_* scan_* test_mode clk rst_n}
    north {s_axi_* axi_clk axi_rst_n}
} {
    check "top pins on the $edge edge" {
        set wrong {}
        set count 0
        foreach bterm [$top getBTerms] {
            if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
            set name [$bterm getName]
            set matched 0
            foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
            if {!$matched} continue
            incr count
            if {[edge_of $top $bterm] ne $edge} { lappend wrong $name }
        }
        list [expr {$count > 0 && [llength $wrong] == 0}] "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 4]"
    }
}
check "hit_data under its slice" {
    set bits [llength [lsearch -all -glob [lmap bterm [$top getBTerms] {$bterm getName}] {hit_data\[*}]]
    set per_slice [expr {$bits / [llength $slices]}]
    set wrong {}
    set last -1
    for {set bit 0} {$bit < $bits} {incr bit} {
        set box [[lindex [[$top findBTerm "hit_data\[$bit\]"] getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set slice [[lindex $slices [expr {$bit / $per_slice}]] getBBox]
        if {$x < [$slice xMin] || $x > [$slice xMax] || $x <= $last} { lappend wrong $bit }
        set last $x
    }
    list [expr {$bits > 0 && [llength $wrong] == 0}] "$bits bits west to east, [llength $wrong] out of order or off their slice"
}
check "partition pins on the south" {
    set wrong {}
    foreach bterm [$part getBTerms] {
        if {[$bterm getSigType] in {SIGNAL CLOCK} && [edge_of $part $bterm] ne "south"} { lappend wrong [$bterm getName] }
    }
    foreach slice $slices {
        foreach iterm [$slice getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            if {[[$iterm getBBox] yMin] != [[$slice getBBox] yMin]} { lappend wrong "[$slice getName]/[[$iterm getMTerm] getName]" }
        }
    }
    list [expr {[llength $wrong] == 0}] "[llength $wrong] signal pins off the south edge [lrange $wrong 0 4]"
}

# macro orientation
check "partitions R0, west to east" {
    set found [lmap slice $slices {list [$slice getName] [$slice getOrient]}]
    set expected [lmap index {0 1 2 3} {list u_slice$index R0}]
    list [expr {$found eq $expected}] [join $found ", "]
}
check "SRAM pairs MY and R0" {
    set found [lmap memory $srams {$memory getOrient}]
    # port-0 side pins (clk0 among them) of each pair must face across the pair's channel
    set facing 1
    foreach {west east} $srams {
        set west_pin [[$west findITerm clk0] getBBox]
        set east_pin [[$east findITerm clk0] getBBox]
        if {[$west_pin xMax] != [[$west getBBox] xMax] || [$east_pin xMin] != [[$east getBBox] xMin]} { set facing 0 }
    }
    list [expr {$found eq {MY R0 MY R0} && $facing}] "[join $found ", "], port 0 [expr {$facing ? "facing" : "not facing"}] across the pair channels"
}

# scan chains
set top_chains {}
foreach chain [setting correlator clk_chains] { dict set top_chains $chain clk }
foreach chain [setting correlator axi_chains] { dict set top_chains $chain axi_clk }
set partition_chains {}
for {set chain 0} {$chain < [setting pattern_finder chain_count]} {incr chain} { dict set partition_chains $chain clk }
# A spare flop joins no chain on purpose, and its clock comes from its group's tie cell.
proc spare_unchained {block problem} {
    if {![regexp {^(spare_\d+_\S+) is on no chain$} $problem -> name]} { return 0 }
    set root [net_root [[[$block findInst $name] findITerm CLK] getNet]]
    set tie [$block findInst [lindex [split $root /] 0]]
    return [expr {$tie ne "NULL" && [[$tie getMaster] getName] eq [setting correlator tie_cell]}]
}
foreach {level block chains resets} [list top $top $top_chains {rst_n axi_rst_n} partition $part $partition_chains {}] {
    check "$level scan chains" {
        set problems [chain_problems_by_clock $block $chains [setting correlator max_chain_length] $resets]
        set problems [lmap problem $problems {expr {[spare_unchained $block $problem] ? [continue] : $problem}}]
        list [expr {[llength $problems] == 0}] "[dict size $chains] chains, [llength $problems] problems [lrange $problems 0 2]"
    }
}

# spare groups
# A register is a flip-flop (sky130_fd_sc_hd__*df*) of the top's own logic, the spare flops aside: the
# partitions' and SRAMs' insides are not in this database. A group is the cells named spare_NN_*, and
# its centre is the mean of its cells' centres. A register's distance is the Manhattan distance from
# its centre to the nearest group's centre.
set spare_limit 150.0
set spare_near_limit 100.0
set spare_near_units {u_candidate_merge u_coincidence u_readout_buffer u_stream_slice u_record_builder}
set spare_cells_per_group 14
proc centre {block inst} {
    set box [$inst getBBox]
    list [um $block [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um $block [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set spare_groups {}
set registers {}
foreach inst [$top getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend spare_groups $group $inst
    } elseif {[regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
# Spare cells keep out of the macros and of the soft blockages over the channels.
set keep_outs [lmap blockage [$top getBlockages] {$blockage getBBox}]
foreach inst [concat $slices $srams] { lappend keep_outs [$inst getBBox] }
check "spare groups" {
    set wrong {}
    dict for {group members} $spare_groups {
        set loose [lmap inst $members {expr {[$inst isFixed] && [$inst isDoNotTouch] ? [continue] : $inst}}]
        foreach inst $members {
            set box [$inst getBBox]
            foreach keep_out $keep_outs {
                if {[$box xMin] < [$keep_out xMax] && [$keep_out xMin] < [$box xMax] &&
                    [$box yMin] < [$keep_out yMax] && [$keep_out yMin] < [$box yMax]} { lappend loose $inst }
            }
        }
        if {[llength $members] != $spare_cells_per_group || [llength $loose]} { lappend wrong spare_$group }
    }
    set count [dict size $spare_groups]
    list [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count groups of $spare_cells_per_group fixed, dont-touch cells clear of the macros and channels, [llength $wrong] otherwise [lrange $wrong 0 4]"
}
set spare_centres {}
dict for {group members} $spare_groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [centre $top $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    lappend spare_centres spare_$group [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}
# {register group distance} of the register furthest from its nearest group, among those given
proc furthest_register {block registers centres} {
    set worst {}
    set worst_distance -1
    foreach inst $registers {
        lassign [centre $block $inst] x y
        set nearest Inf
        foreach {group group_x group_y} $centres {
            set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst [list [$inst getName] $nearest_group $nearest]
        }
    }
    return $worst
}
set near_registers [lmap inst $registers {expr {[lindex [split [$inst getName] /] 0] in $spare_near_units ? $inst : [continue]}}]
foreach {name item limit measured} [list "spare distance" spare_distance $spare_limit $registers \
    "spare distance, near units" spare_distance_near $spare_near_limit $near_registers] {
    check $name {
        if {![llength $spare_centres]} { error "no spare group in the top" }
        if {![llength $measured]} { error "no register to measure" }
        lassign [furthest_register $top $measured $spare_centres] register nearest distance
        list [expr {$distance <= $limit}] [format "largest %.1f um centre to centre, %s to %s, of %d registers (at most %.0f um)" \
            $distance $register $nearest [llength $measured] $limit]
    } $item
}

# routing layers
foreach level {correlator pattern_finder} {
    check "$level signal layers" {
        set layers [setting $level signal_layers]
        list [expr {[lindex [split $layers -] end] eq "met4"}] "signal_layers $layers"
    }
}
check "partition view below met5" {
    set high {}
    foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} { lappend high [$mterm getName] }
            }
        }
    }
    list [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] pins on met5"
}

# cell counts
proc own_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {![[$inst getMaster] isBlock] && $type ni {CORE_WELLTAP CORE_SPACER}} { incr count }
    }
    return $count
}
set top_cells [own_cells $top]
set partition_cells [own_cells $part]
puts [format "info  %-28s top %d, partition %d, placed in all %d" "cells without taps" \
    $top_cells $partition_cells [expr {$top_cells + [llength $slices] * $partition_cells}]]

puts [expr {$failures ? "$failures checks failed" : "all checks passed"}][expr {$open_items ? ", $open_items open items" : ""}]
exit [expr {$failures > 0}]
