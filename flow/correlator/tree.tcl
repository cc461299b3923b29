# Top-level clock trees, built against the partition's views with an ideal edge at its clock pin
#
# The builder balances the top's registers and SRAMs against the insertion delay in the partition's
# views. Those views are the ideal-edge ones: on the views written for a 0.80 ns edge, the release
# 5.0 attempt put the hit input registers 1.07 ns after the mean at ss (run record Partition clock
# pin transition). The repair after the trees (cts.tcl) and every later stage read the views written
# for the edge that the pin buffers deliver.
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
set_thread_count $thread_count
set start [clock seconds]

set partition_ideal_edge 1
source flow/correlator/libraries.tcl
read_db $build_dir/4_place.odb
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding

# partition clock pin buffers
# Each partition's clock pin gets a buffer of its own just south of the pin before the trees are
# built, so that the builder balances the partitions' branches with the buffer in them. In release
# 8.0 one leaf 845 um away drove u_slice0 and u_slice1, with 0.72 ns of edge at ss. The builder
# skips a clock net that already holds one of its own clock buffers (CTS-0105), so the buffers go
# in as buf_16 and become clkbuf_16, the same drive on a narrower cell, once the trees are built.
set block [ord::get_db_block]
set pin_buffers {}
foreach cell [get_cells -filter "ref_name == $partition"] {
    set name [get_full_name $cell]
    set box [[[$block findInst $name] findITerm clk] getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [expr {[ord::dbu_to_microns [$box yMin]] - $pin_buffer_offset}]]
    insert_buffer -buffer_cell $pin_buffer_build -load_pins [get_pins $name/clk] -location $location \
        -buffer_name ${name}_clock_pin -net_name ${name}_clock_pin
    set pin_net [[[$block findInst $name] findITerm clk] getNet]
    $pin_net setSigType CLOCK
    lappend pin_buffers $pin_net
}

# clock trees
# The partitions' clock pins carry their own tree's insertion delay in their Liberty views
# (min and max clock tree paths), and the builder balances the top's registers and SRAMs against it.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $cts_buffer_distance

# A leaf net whose SRAM clock pins lie more than cts_leaf_span from its buffer gets, for each side
# (west, east) with such pins, a buffer of the same kind beside those pins, driven from the leaf
# buffer's own input; the pins on that side move to it. The builder put all four SRAMs on one leaf
# across 1,550 um of the macro row. The global router takes a leaf net, which ends on sinks, in the
# signal layers, and it ran 707 um of met1 and 750 um of met2 to two SRAM clock pins, which then
# had 1.08 ns of slew at ss against the limit of 1 ns (run record Top-level ECO). The long wire
# now feeds only buffers, a net that the router keeps to the clock layers, met3 and met4, and the
# new leaves are short. The SRAM leaf drives nothing else but the builder's dummy load. The
# partitions' clock pins are left on their leaves: those leaves also drive clock gates, and taking
# the partitions' wire off them moved the anode window's gate 0.25 ns earlier, which put 32 port
# registers more than 0.5 ns before the mean at ss (release 2.0). Letting the builder cluster the
# macros closer instead rebuilt the whole tree: it raised the hold misses before repair from -0.221
# to -0.326 ns at ff.
set block [ord::get_db_block]
set span_dbu [expr {round($cts_leaf_span * [$block getDbUnitsPerMicron])}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set driver_x [[$driver getBBox] xCenter]
    set input NULL
    foreach term [$inst getITerms] { if {[$term isInputSignal]} { set input [$term getNet] } }
    if {$input eq "NULL"} continue
    set sides [dict create]
    foreach term [$net getITerms] {
        if {$term eq $driver || [[[$term getInst] getMaster] getName] ne $sram} continue
        set x [[$term getBBox] xCenter]
        if {abs($x - $driver_x) <= $span_dbu} continue
        dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] $term
    }
    dict for {side terms} $sides {
        set sum_x 0
        set sum_y 0
        foreach term $terms {
            set box [$term getBBox]
            incr sum_x [$box xCenter]
            incr sum_y [$box yCenter]
        }
        set leaf [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$side"]
        $leaf setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
        $leaf setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block "[$net getName]_$side"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm [[[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getMTerm] getName]] connect $input
        [$leaf findITerm [[$driver getMTerm] getName]] connect $leaf_net
        foreach term $terms {
            $term disconnect
            $term connect $leaf_net
        }
        puts [format "leaf %s: %d macro clock pins on its %s side moved to %s" [$net getName] [llength $terms] $side [$leaf getName]]
    }
}
foreach net $pin_buffers {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { [$term getInst] swapMaster [[ord::get_db] findMaster $pin_buffer_cell] }
    }
}
global_connect
set_propagated_clock [all_clocks]
pad_clock_cells
detailed_placement
report_clock_skew -digits 3

# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_timing $sdc_flow
estimate_parasitics -placement

# Port register trim
# The builder leaves gated banks whose gate sits high in the tree early: the anode window's delay
# line came 0.40 ns before the mean at this stage on the first build and 0.58 ns before it once
# routed, against sign-off's 0.5 ns. An early port register's clock gate, or the register itself
# where no gate feeds it, gets a delay cell at its clock input, round by round. A late register's
# clock gate takes its clock from one buffer further up. Moving a large bank later also moves the
# mean, which brings the late hit registers in, since their long ungated branches cannot be made
# faster here.
proc port_register_pin {name} { sta::sta_to_db_pin [get_pins $name] }
proc clock_driver {net} {
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
    return NULL
}
set trim_cells 0
for {set round 0} {$round < $trim_rounds} {incr round} {
    set early {}
    set late {}
    foreach row [port_register_offsets ss] {
        lassign $row pin clock offset
        if {$offset < -$port_register_early} { lappend early $pin }
        if {$offset > $port_register_late} { lappend late $pin }
    }
    puts "port register trim, round $round: [llength $early] early, [llength $late] late"
    if {![llength $early] && ![llength $late]} break

    # early: the nearest clock gate above the register, else the register
    set targets {}
    foreach pin $early {
        set target [port_register_pin $pin]
        set net [$target getNet]
        while {1} {
            set driver [clock_driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[string match *dlclkp* [[$inst getMaster] getName]]} { set target [$inst findITerm CLK]; break }
            set input NULL
            foreach term [$inst getITerms] { if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input $term } }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        dict set targets "[[$target getInst] getName]/[[$target getMTerm] getName]" $target
    }
    dict for {name target} $targets {
        set box [[$target getInst] getBBox]
        insert_buffer -buffer_cell $trim_delay_cell -load_pins [get_pins [string map {\\ {}} $name]] \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name trim_early_${round}_[incr trim_cells]
        [$target getNet] setSigType CLOCK
    }

    # late and gated: the gate's clock input moves up to the net that feeds its buffer
    set gates {}
    foreach pin $late {
        set net [[port_register_pin $pin] getNet]
        while {1} {
            set driver [clock_driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[string match *dlclkp* [[$inst getMaster] getName]]} { dict set gates [$inst getName] [$inst findITerm CLK]; break }
            set input NULL
            foreach term [$inst getITerms] { if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input $term } }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    dict for {name clock_pin} $gates {
        set buffer [clock_driver [$clock_pin getNet]]
        if {$buffer eq "NULL"} continue
        set input NULL
        foreach term [[$buffer getInst] getITerms] { if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input $term } }
        if {$input eq "NULL" || [clock_driver [$input getNet]] eq "NULL"} continue
        $clock_pin disconnect
        $clock_pin connect [$input getNet]
        incr trim_cells
        puts "port register trim: $name now takes its clock ahead of [[$buffer getInst] getName]"
    }

    global_connect
    estimate_parasitics -placement
}
puts "port register trim: $trim_cells cells"

# axi_clk root delay, one cell at a time beside the pin, until the gap to clk's mean arrival
# is below half a cell's delay
set pin_box [[lindex [[[ord::get_db_block] findBTerm axi_clk] getBPins] 0] getBBox]
set delay_location [list [ord::dbu_to_microns [$pin_box xCenter]] [expr {[ord::dbu_to_microns [$pin_box yMin]] - 10}]]
set gap [expr {[mean_latency clk ss] - [mean_latency axi_clk ss]}]
set step 0.0
for {set stage 0} {$stage < 20} {incr stage} {
    puts [format "axi_clk root delay, %d cells: %.3f ns behind clk at ss" $stage $gap]
    if {$step > 0 && $gap < $step / 2} break
    insert_buffer -buffer_cell $clock_delay_cell -net [get_nets [[[[ord::get_db_block] findBTerm axi_clk] getNet] getName]] \
        -location $delay_location -buffer_name axi_clk_delay_$stage
    estimate_parasitics -placement
    set new_gap [expr {[mean_latency clk ss] - [mean_latency axi_clk ss]}]
    set step [expr {$gap - $new_gap}]
    set gap $new_gap
}
pad_clock_cells
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 3 > $build_dir/reports/5_tree.latency.rpt
puts "clock tree took [expr {[clock seconds] - $start}] s"

# pin buffers and port registers
set problems {}
foreach net $pin_buffers {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term } else { set pin $term }
    }
    set driver_box [$driver getBBox]
    set pin_box [$pin getBBox]
    set distance [ord::dbu_to_microns [expr {abs([$driver_box xCenter] - [$pin_box xCenter]) + abs([$driver_box yCenter] - [$pin_box yCenter])}]]
    set sta_pin [get_pins [[$pin getInst] getName]/clk]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] clk]
    set input [dict get [::clock_arrival::at_vertex [lindex [[get_pins [[$driver getInst] getName]/A] vertices] 0] rise] clk]
    puts [format "clock pin %s: %s (%s) %.1f um away, %.3f ns edge at ss, arrival %.3f ns at ss, buffer delay %.3f ns at ss and %.3f at ff (placement estimates)" \
        [get_full_name $sta_pin] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $distance \
        [get_property $sta_pin slew_max] [expr {1e9 * [dict get $arrival ss]}] \
        [expr {1e9 * ([dict get $arrival ss] - [dict get $input ss])}] [expr {1e9 * ([dict get $arrival ff] - [dict get $input ff])}]]
    if {$distance > $pin_buffer_reach} { lappend problems [format "%s is %.1f um from its buffer" [get_full_name $sta_pin] $distance] }
    # Repair must not size or move the buffer, or the pin's edge would no longer match the views.
    [$driver getInst] setDoNotTouch 1
    [$driver getInst] setPlacementStatus FIRM
}
foreach corner {ss ff} { lappend problems {*}[port_register_problems $corner $port_register_bound] }
if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] { puts "FAIL $problem" }
    write_db $build_dir/5_tree_failed.odb
    exit 1
}
write_db $build_dir/5_tree.odb
