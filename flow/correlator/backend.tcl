# Top-level settings from the clock tree on, by stage

# Eight threads, fixed, so that a run repeats exactly.
set thread_count 8

# Free sites beside the clock tree's cells in every legalization from the trees on: each cell that
# drives a clock net, and the tree builder's dummy loads. The route of f1d9b8b kept eleven met1
# shorts over small cells that abutted two clkbuf_16, an inv_16 and an inv_8 of the tree, with
# tracks to spare around them (run record Release 11.0 build, Mending the last violations).
set clock_cell_padding 2
proc pad_clock_cells {} {
    global clock_cell_padding
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set clock_cell [string match clkload* [$inst getName]]
        foreach term [$inst getITerms] {
            if {$clock_cell} break
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
        }
        if {$clock_cell} { lappend names [string map {\\ {}} [$inst getName]] }
    }
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
        error "clock cell padding: [llength $cells] of [llength $names] clock cells found by name"
    }
    set_placement_padding -instances $cells -left $clock_cell_padding -right $clock_cell_padding
    puts "clock cell padding: [llength $names] cells, $clock_cell_padding sites either side"
}

# clock tree and repair
# Repeaters every 100 um along the tree's long branches. Without them, branches of up to 0.56 pF
# with 0.84 ns of slew at ss spread the port registers' clock up to 0.85 ns from the mean after
# routing; at the tree stage the spread fell from +0.459 to +0.367 ns (run record Top-level repair
# on global routes).
set cts_buffer_distance 100
# SRAM clock pins further than this from their leaf buffer get a leaf buffer of their own (cts.tcl)
set cts_leaf_span 100
set hold_margin 0.05
# partition clock pin buffers (tree.tcl), built as the first and kept as the second
set pin_buffer_build sky130_fd_sc_hd__buf_16
set pin_buffer_cell sky130_fd_sc_hd__clkbuf_16
set pin_buffer_offset 8
set pin_buffer_reach 50
# Port registers may lie this far from their clock's mean at ss and ff after the trees; sign-off
# allows 0.5 ns at every corner, and routing moved release 8.0's furthest one by 0.018 ns.
set port_register_bound 0.45
# The trim after the trees brings early port registers within 0.10 ns of the mean at ss: routing moved
# the first build's early bank by a further 0.19 ns.
set port_register_early 0.10
set port_register_late 0.35
set trim_rounds 4
set trim_delay_cell sky130_fd_sc_hd__clkbuf_2
set setup_margin 0.02

# global route
# The top's wiring runs along thin strips, so less of each layer is held back than in the partition.
# With 0.3, 0.3, 0.1 and 0.1 the route ended with an overflow of 160 to 280 at the channels and the
# macros' edges, and the resizer's incremental route updates during repair then never finished;
# with 0.2, 0.2, 0.05 and 0.05 the route after repair_design overflowed by 14 in the band (run record
# Top-level repair on global routes).
set layer_adjustments {met1 0.1 met2 0.1 met3 0 met4 0}
# A few overflowing cells after repair are left to the detailed router.
set max_overflow 50
# The antenna diodes load the long nets after repair_design: a margin of 30 left slew misses on a top.
set slew_margin 50
# rounds of setup and hold repair on the global routes
set timing_rounds 3
# rounds of diodes and detailed routing on the routed wires in the route stage. Each reran the whole
# detailed route (45 minutes at eight threads), so the diodes now go in with the ECO rounds, whose
# routes are incremental (eco.tcl).
set route_antenna_rounds 0
set cap_margin 20
set antenna_iterations 3

# The scan enable crosses the whole die and misses a clk period in the flow's SDC, which leaves it
# free so that hold repair sees the shift paths. Setup is repaired with the test pins held at 0,
# since shift mode gives those paths 40 ns.
set test_pins {test_mode scan_enable}
proc repair_both_modes {args} {
    global test_pins setup_margin hold_margin
    set_case_analysis 0 [get_ports $test_pins]
    repair_timing -setup -setup_margin $setup_margin {*}$args
    unset_case_analysis [get_ports $test_pins]
    repair_timing -hold -hold_margin $hold_margin {*}$args
}

# functional-mode setup, printed beside the flow's figures
proc report_functional {stage} {
    global test_pins build_dir
    set_case_analysis 0 [get_ports $test_pins]
    set line [format "stage %s functional: ss setup WNS %.3f TNS %.2f, ff hold WNS %.3f" $stage \
        [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
    report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $build_dir/reports/$stage.func.rpt
    unset_case_analysis [get_ports $test_pins]
    puts $line
}

# axi_clk root delay
# axi_clk comes from clk's generator and is timed as synchronous with it, but its tree is far shorter.
# Delay cells at its root bring its registers to the mean arrival of clk's, so that the paths between
# the two need no hold buffers.
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
proc mean_latency {clock corner} {
    set total 0.0
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        set total [expr {$total + [dict get $corners $corner]}]
        incr count
    }
    return [expr {1e9 * $total / $count}]
}

# ECO rounds on the routed database (eco.tcl): the hold margin covers the difference between the
# flow's view and sign-off's. Input delays are taken at the mean clock arrival, which the flow works
# out with both corners loaded and sign-off with one: on closure run 2's routed top, readout_ready
# into the stream slice had +0.019 ns at ff in the flow and -0.006 ns at sign-off, 25 ps apart, and
# 50 endpoints were below 0.06 ns at sign-off. The margin stays small enough that a round touches
# only those paths and its incremental route stays short.
set eco_hold_margin 0.06
set eco_split_cell sky130_fd_sc_hd__buf_8
# Functional setup is repaired in the ECO rounds below this margin, ns: the detailed route and the
# rounds' hold buffers took up to 0.060 ns from the global route's figure on release 6.0's top, and
# the flow's functional figure and sign-off's agreed there (-0.042 ns both).
set eco_setup_margin 0.05
proc functional_setup_wns {} {
    global test_pins
    set_case_analysis 0 [get_ports $test_pins]
    set wns [worst_slack -max -corner ss]
    unset_case_analysis [get_ports $test_pins]
    return $wns
}
# loads this near a split net's driver stay on the driver (eco.tcl, split_net), um
set split_near 100

# clock arrivals at one corner, ns: the mid of early and late at each register's clock pin, macros
# aside, as sign-off takes them for its mean
proc register_arrivals {corner} {
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                dict set arrivals $clock [string map {\\ {}} [sta::get_full_name $pin]] [expr {1e9 * [dict get $corners $corner]}]
            }
        }
    }
    return $arrivals
}

# Clock pins of the registers that the input ports reach and that drive the output ports, found by
# walking the netlist through logic, macros aside, as sign-off counts them. The test pins reach every
# flop through its scan enable, which functional mode holds, so they are left out. The scan ports
# count: each chain's first and last flop are port registers in both modes.
proc port_register_pins {} {
    global test_pins
    set block [ord::get_db_block]
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || $name in $clock_ports || $name in $test_pins} continue
        set inward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
                dict set seen [$inst getName] 1
                if {[regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]} {
                    dict set registers [string map {\\ {}} [$inst getName]]/CLK 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$inward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return [dict keys $registers]
}

# Offsets of the port registers from their clock's mean arrival at one corner, ns, worst first
proc port_register_offsets {corner} {
    set arrivals [register_arrivals $corner]
    set offsets {}
    foreach pin [port_register_pins] {
        dict for {clock pins} $arrivals {
            if {![dict exists $pins $pin]} continue
            set values [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set offset [expr {[dict get $pins $pin] - $mean}]
            lappend offsets [list [expr {abs($offset)}] $pin $clock $offset]
        }
    }
    return [lmap row [lsort -real -decreasing -index 0 $offsets] {lrange $row 1 end}]
}

# Port delays against both means of clk
# Sign-off counts the port delays from the mean clock arrival of the top's own registers, and flat
# timing from the mean that includes the partitions' registers. Once the tree is balanced against
# the partitions' real insertion, the two differ (0.20 ns at ff in one trial build), and a path
# repaired against one can miss against the other. Repair therefore times every clk port against
# the harder of the two at each check: an input's hold and an output's setup against the earlier
# mean, an input's setup and an output's hold against the later one. The partitions' registers are
# counted from their clock pins' arrival plus their own mean latency, measured on the routed
# partition (scripts/partition_latency.tcl).
proc flat_mean_shift {corner} {
    global partition partition_latency_file
    source $partition_latency_file
    set top [dict values [dict get [register_arrivals $corner] clk]]
    set count [llength $top]
    set total [tcl::mathop::+ {*}$top]
    set top_mean [expr {$total / $count}]
    lassign [dict get $partition_register_latency $corner] registers latency
    foreach cell [get_cells -filter "ref_name == $partition"] {
        set pin [get_pins [get_full_name $cell]/clk]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
        set total [expr {$total + $registers * (1e9 * $arrival + $latency)}]
        incr count $registers
    }
    return [expr {$total / $count - $top_mean}]
}

proc set_port_reference {} {
    global sdc_flow
    set shifts [lmap corner {ss ff} {flat_mean_shift $corner}]
    set earlier [tcl::mathfunc::min 0.0 {*}$shifts]
    set later [tcl::mathfunc::max 0.0 {*}$shifts]
    set changed 0
    foreach sdc [list constraints/correlator.func.sdc $sdc_flow] {
        set file [open $sdc]
        set text [read $file]
        close $file
        foreach line [split $text "\n"] {
            if {![regexp {^set_(input|output)_delay \{\*\}(?:\$core|\[at_mean_arrival clk\]) -(max|min) (\S+) (.*)$} $line -> kind side value ports]} continue
            set harder [expr {($kind eq "input") == ($side eq "min") ? $earlier : $later}]
            set shifted [expr {$kind eq "input" ? $value + $harder : $value - $harder}]
            uplevel #0 [list set_${kind}_delay {*}$::core -$side $shifted] $ports
            incr changed
        }
    }
    puts [format "port reference: flat mean %+.3f ns (ss), %+.3f ns (ff) from the top's; %d port delays shifted by %+.3f (earlier) or %+.3f ns (later)" \
        {*}$shifts $changed $earlier $later]
}

proc port_register_problems {corner bound} {
    set offsets [port_register_offsets $corner]
    if {![llength $offsets]} { return [list "no port registers found"] }
    lassign [lindex $offsets 0] pin clock offset
    puts [format "port registers: %d, the furthest %s (%s) %+.3f ns from the mean at %s" [llength $offsets] $pin $clock $offset $corner]
    set problems {}
    foreach row $offsets {
        lassign $row pin clock offset
        if {abs($offset) <= $bound} break
        lappend problems [format "port register %s is %+.3f ns from the mean of %s at %s, over %.2f ns" $pin $offset $clock $corner $bound]
    }
    return $problems
}

# Antenna repair that gives a diode to a spare cell's gate pin leaves that cell PLACED, not FIRM: in the
# third release 10.0 attempt (run record Release 10.0 build) the global-route rounds put diodes on the
# tie nets of 17 groups and 25 spare flops came out PLACED, though none moved. Every spare cell is fixed
# again after each antenna repair, before any legalization, so that none can move and the routed check
# finds them fixed.
proc fix_spares {stage} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && ![$inst isFixed]} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    puts "$stage: $count spare cells fixed again after antenna repair"
    return $count
}
