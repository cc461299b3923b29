# Scan swap, stitching and chain tracing on the database

proc swap_scan_flops {} {
    global scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master]} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
        dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
        [$flop findITerm SCE] connect $scan_enable
        incr swapped
    }
    return $swapped
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block $name] }
    return [$port getNet]
}

proc scan_flops {} {
    global scan_twins
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in [dict values $scan_twins]} { lappend flops $inst }
    }
    return $flops
}

# Cuts an ordered list of flops into count chains of equal length, give or take one
proc split_chains {flops count} {
    set chains {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($index + 1) * [llength $flops] / $count}]
        lappend chains [lrange $flops $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

# Links chain i from port scan_in[i] through the flops of element i of chains to port scan_out[i].
# The last flop drives scan_out[i] through the buffer scan_out_buffer_i, which replaces the port's tie on the first call.
proc stitch_chains {chains} {
    set block [ord::get_db_block]
    foreach flop [scan_flops] { [$flop findITerm SCD] disconnect }
    set index 0
    foreach flops $chains {
        set net [port_net "scan_in\[$index\]"]
        foreach flop $flops {
            [$flop findITerm SCD] connect $net
            set q [$flop findITerm Q]
            if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "[$flop getName]_scan"] }
            set net [$q getNet]
        }

        set buffer [$block findInst scan_out_buffer_$index]
        if {$buffer eq "NULL"} {
            set out [port_net "scan_out\[$index\]"]
            foreach iterm [$out getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach pin [$tie getITerms] { if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} { set used 1 } }
                if {!$used} { odb::dbInst_destroy $tie }
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_buffer_$index]
            [$buffer findITerm X] connect $out
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net

        # Timing-driven global placement can leave the end buffer unplaced, so it goes beside the last flop.
        set last [lindex $flops end]
        if {[$last isPlaced]} {
            $buffer setLocation {*}[$last getLocation]
            $buffer setPlacementStatus PLACED
        }
        incr index
    }
}

proc is_buffer {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$inst getMaster] getName]]
}

# The first instance reached through buffers at a load pin named pin, or else a scan_out port
proc scan_successor {net pin} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq $pin} { return [$iterm getInst] }
        }
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { return [$port getName] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_buffer $inst]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend nets $out }
        }
    }
    return ""
}

# The port or instance pin at the root of a net, through buffers, clock buffers and clock gates
proc net_root {net} {
    while 1 {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match *dlclkp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        if {$net eq "NULL"} { return "" }
    }
}

# Traces chain i from scan_in[i] to scan_out[i] and checks that every scan flop is on exactly one chain,
# clocked from clk and shifted by scan_enable. Returns the chain lengths and the problems found.
proc trace_chains {count} {
    set block [ord::get_db_block]
    set problems {}
    set visited {}
    set lengths {}
    for {set index 0} {$index < $count} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        if {$net eq "NULL"} { lappend problems "chain $index has no scan_in\[$index\] net" }
        set length 0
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
            incr length
            set net [[$next findITerm Q] getNet]
        }
        lappend lengths $length
    }

    foreach flop [scan_flops] {
        set name [$flop getName]
        if {![dict exists $visited $name]} { lappend problems "$name is on no chain" }
        set clock [net_root [[$flop findITerm CLK] getNet]]
        if {$clock ne "clk"} { lappend problems "$name is clocked from '$clock'" }
        set enable [net_root [[$flop findITerm SCE] getNet]]
        if {$enable ne "scan_enable"} { lappend problems "$name shifts on '$enable'" }
    }
    puts "scan chains: [llength [scan_flops]] flops, lengths $lengths, [llength $problems] problems"
    return [list $lengths $problems]
}
