# Which signal nets cross each partition channel of the routed top, and where they come from.
# A diagnostic report for the run records, not a check: the routed check counts the nets against
# the plan's budget. A net crosses a channel where one of its routed wires spans the channel's cut
# line, halfway up the partition row (the same rule as the routed check). Each net is put in a class
# by the cell that drives its signal, traced back through repeaters, and by the sides on which its
# pins lie: N (north of the partition row), R (inside the row, that is a repeater in the channel),
# S (south of it).
# Environment: TOP_ODB, the routed top; REPORT, the file to write.

read_db $::env(TOP_ODB)
set top [ord::get_db_block]
set report [open $::env(REPORT) w]

set slices {}
foreach index {0 1 2 3} {
    set inst [$top findInst u_slice$index]
    if {$inst eq "NULL"} { error "no instance u_slice$index in $::env(TOP_ODB)" }
    lappend slices $inst
}
set row [[lindex $slices 0] getBBox]
set row_low [$row yMin]
set row_high [$row yMax]
set cut [expr {($row_low + $row_high) / 2}]
set channels {}
foreach {west east} {0 1 1 2 2 3} {
    lappend channels [list $west-$east [[[lindex $slices $west] getBBox] xMax] [[[lindex $slices $east] getBBox] xMin]]
}

# a repeater: one input, one output, a buffer or inverter master
proc repeater {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
# the cell or port that drives a net's signal, through repeaters; a port is named PORT:name
proc source_of {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return "PORT:[$bterm getName]" } }
        set iterm [driver $net]
        if {$iterm eq ""} { return "undriven" }
        set inst [$iterm getInst]
        if {![repeater $inst]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
        set input ""
        foreach other [$inst getITerms] { if {[$other isInputSignal]} { set input [$other getNet] } }
        if {$input eq "" || $input eq "NULL"} { return "[$inst getName]" }
        set net $input
    }
    return "loop"
}
proc class_of {source net} {
    set name [$net getName]
    if {[string match clknet* $name] || [string match PORT:clk $source] || [string match PORT:axi_clk $source]} { return clock }
    if {[regexp {^PORT:(rst_n|axi_rst_n)$} $source] || [string match *reset* $source]} { return reset }
    if {[string match *scan_enable* $source] || [string match PORT:scan_enable $source] || [string match PORT:test_mode $source]} { return scan }
    if {[regexp {^PORT:([a-z_]+)} $source -> port]} { return "port $port" }
    if {[regexp {^(u_[a-z0-9_]+)/} $source -> unit]} { return $unit }
    return other
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing {}
foreach net [$top getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWirePathItr]
    $shapes begin [$net getWire]
    set found {}
    while {[$shapes getNextPath $path]} {
        while {[$shapes getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            foreach channel $channels {
                lassign $channel name low high
                if {[$shape xMin] < $high && [$shape xMax] > $low && [$shape yMin] < $cut && [$shape yMax] > $cut} {
                    dict set found $name 1
                }
            }
        }
    }
    if {![dict size $found]} continue
    set sides {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set box [[$iterm getInst] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sides [expr {$y > $row_high ? "N" : ($y < $row_low ? "S" : "R")}]
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sides [expr {$y > $row_high ? "N" : ($y < $row_low ? "S" : "R")}]
    }
    set source [source_of $net]
    set class [class_of $source $net]
    foreach name [dict keys $found] {
        dict lappend crossing $name [list [$net getName] [join [lsort -unique $sides] ""] $source $class]
    }
}

puts $report "Signal nets across each partition channel's cut line, from [file tail $::env(TOP_ODB)]"
puts $report "sides: N north of the partition row, R a repeater in the channel, S south of the row"
foreach channel $channels {
    set name [lindex $channel 0]
    set nets [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : {}}]
    puts $report "\nchannel $name: [llength $nets] nets"
    set classes {}
    set one_side 0
    foreach entry $nets {
        lassign $entry net sides source class
        dict incr classes $class
        if {$sides in {N S}} { incr one_side }
    }
    foreach class [lsort [dict keys $classes]] { puts $report [format "  %-24s %3d" $class [dict get $classes $class]] }
    puts $report "  nets with all their pins on one side of the row: $one_side"
    foreach entry [lsort -index 3 $nets] {
        lassign $entry net sides source class
        puts $report [format "    %-40s %-4s %-24s %s" $net $sides $class $source]
    }
}
close $report
puts "wrote $::env(REPORT)"
