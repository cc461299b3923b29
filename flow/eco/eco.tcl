# Board mask ECO on release 8.0's routed top: the new TRIGGER bits, the crossing hold, one gate on
# the D input of each hit register and the mask buffers, added as a netlist edit. No start cell is
# moved or removed, and only the nets that the edit changes are routed again.
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
set_thread_count $thread_count
set start [clock seconds]

source flow/correlator/libraries.tcl
set release_dir $build_dir
set build_dir build/eco
file mkdir $build_dir/reports
read_db $release_dir/9_final.odb
set ::clock_tree_built 1
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding
foreach corner {ss ff} { read_spef -corner $corner $release_dir/final/correlator_$corner.spef }
set block [ord::get_db_block]
set db [ord::get_db]

report_slack eco_before
report_functional eco_before

# start state
set before [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Fill comes out, and the finish stage puts it back around the new cells.
remove_fillers
global_route -start_incremental

# netlist access
# The edit's own nets end in _net, so that no net shares a name with a new instance: the written
# netlist would then declare one name twice.
proc net_named {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name] ${name}_net] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "no net $name"
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {__(buf|dlygate|clkbuf|clkdlybuf)} [[$inst getMaster] getName]]
}

# An input port's net after its port and hold buffers: the net whose loads are logic.
proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set net [$bterm getNet]
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![is_buffer $inst]} break
        set net [[$inst findITerm X] getNet]
    }
    return $net
}

# The register behind an output port, through its output buffers.
proc port_register {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set term [driver_of $net]
        if {$term eq "NULL"} { error "no driver behind $port" }
        set inst [$term getInst]
        if {[string match *df* [[$inst getMaster] getName]]} { return $inst }
        if {![is_buffer $inst]} { error "$port is driven by [$inst getName], not a register" }
        set net [[$inst findITerm A] getNet]
    }
}

proc register_of {net} {
    set term [driver_of $net]
    if {$term eq "NULL" || ![string match *df* [[[$term getInst] getMaster] getName]]} {
        error "[$net getName] is not driven by a register"
    }
    return [$term getInst]
}

set added_cells {}
proc add_cell {type name location pins} {
    global db block added_cells
    set master [$db findMaster sky130_fd_sc_hd__$type]
    if {$master eq "NULL"} { error "no cell $type" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    lassign $location x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    dict for {pin net} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} { error "$type has no pin $pin" }
        if {![regexp {_p_odb__dbNet$} $net]} { set net [new_net $net] }
        $term connect $net
    }
    lappend added_cells $inst
    return $inst
}

proc new_net {name} {
    global block
    set name ${name}_net
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "cannot create net $name" }
    return $net
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    error "[$inst getName] has no output"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc offset {location dx dy} {
    lassign $location x y
    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

# The nearest register of a list to a location, for scan and clock taps.
proc nearest {insts location} {
    lassign $location x y
    set best {}
    set best_distance {}
    foreach inst $insts {
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# The clock port behind a register's leaf, through buffers only: a new flop on a gated leaf would
# load only when that gate opens.
proc clock_root {register} {
    set net [[$register findITerm CLK] getNet]
    while 1 {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set term [driver_of $net]
        if {$term eq "NULL"} { error "clock of [$register getName]: [$net getName] has no driver" }
        set inst [$term getInst]
        if {![is_buffer $inst]} { error "clock of [$register getName] passes [$inst getName] ([[$inst getMaster] getName])" }
        set net [[$inst findITerm A] getNet]
    }
}

# Inserts new scan flops, in order, ahead of an existing flop of the same clock's chain.
proc stitch_before {flops existing} {
    set scan_in [$existing findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    $scan_in connect $previous
}

# TRIGGER bits 12:8 in the control registers
set awready [register_of [net_named s_axi_awready_internal]]
set arready [port_register s_axi_arready]
set control_flops {}
foreach inst [$block getInsts] {
    if {[string match u_control/* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfrtp_1"} {
        lappend control_flops $inst
    }
}
set rdata_flops {}
foreach bit {8 9 10 11 12} { lappend rdata_flops [port_register s_axi_rdata\[$bit\]] }
set here [centre [lindex $rdata_flops 2]]
puts "control registers: write-ready [$awready getName], read-ready [$arready getName], read data at $here"

# write enable: a legal TRIGGER write with byte 1 strobed
set addr {}
foreach bit {2 3 4 5 6 7} { dict set addr $bit [port_net s_axi_awaddr\[$bit\]] }
add_cell nor4_1 u_control/board_write_high $here [dict create A [dict get $addr 4] B [dict get $addr 5] \
    C [dict get $addr 6] D [dict get $addr 7] Y u_control/board_write_high_zero]
add_cell and3b_1 u_control/board_write_register $here [dict create A_N [dict get $addr 3] B [dict get $addr 2] \
    C [net_named u_control/board_write_high_zero] X u_control/board_write_register]
add_cell and3_1 u_control/board_write_accept $here [dict create A [[$awready findITerm Q] getNet] \
    B [port_net s_axi_awvalid] C [port_net s_axi_wvalid] X u_control/board_write_accept]
set threshold_nets {}
foreach bit {0 1 2} {
    add_cell mux2_1 u_control/board_threshold_$bit $here [dict create A0 [net_named cfg_threshold\[$bit\]] \
        A1 [port_net s_axi_wdata\[$bit\]] S [port_net s_axi_wstrb\[0\]] X u_control/board_threshold_$bit]
    lappend threshold_nets [net_named u_control/board_threshold_$bit]
}
add_cell nand3_1 u_control/board_threshold_not_seven $here [dict create A [lindex $threshold_nets 0] \
    B [lindex $threshold_nets 1] C [lindex $threshold_nets 2] Y u_control/board_threshold_not_seven]
add_cell or3_1 u_control/board_threshold_not_zero $here [dict create A [lindex $threshold_nets 0] \
    B [lindex $threshold_nets 1] C [lindex $threshold_nets 2] X u_control/board_threshold_not_zero]
add_cell and4_1 u_control/board_write $here [dict create A [net_named u_control/board_write_register] \
    B [net_named u_control/board_write_accept] C [net_named u_control/board_threshold_not_seven] \
    D [net_named u_control/board_threshold_not_zero] X u_control/board_write_legal]
add_cell and2_1 u_control/board_write_strobe $here [dict create A [net_named u_control/board_write_legal] \
    B [port_net s_axi_wstrb\[1\]] X u_control/board_write]

# read select: a TRIGGER read accepted
set addr {}
foreach bit {2 3 4 5 6 7} { dict set addr $bit [port_net s_axi_araddr\[$bit\]] }
add_cell nor4_1 u_control/board_read_high $here [dict create A [dict get $addr 4] B [dict get $addr 5] \
    C [dict get $addr 6] D [dict get $addr 7] Y u_control/board_read_high_zero]
add_cell and3b_1 u_control/board_read_register $here [dict create A_N [dict get $addr 3] B [dict get $addr 2] \
    C [net_named u_control/board_read_high_zero] X u_control/board_read_register]
add_cell and3_1 u_control/board_read $here [dict create A [[$arready findITerm Q] getNet] \
    B [port_net s_axi_arvalid] C [net_named u_control/board_read_register] X u_control/board_read]

# The field's flops hold it inverted, as synthesis keeps every register that resets to 1, so that
# they take the control reset's RESET_B.
set tap [nearest $control_flops $here]
if {[clock_root $tap] ne "axi_clk"} { error "[$tap getName] is clocked from [clock_root $tap]" }
set board_flops {}
foreach board {0 1 2 3 4} {
    set bit [expr {8 + $board}]
    set flop [add_cell sdfrtp_1 u_control/board_enable_flop_$board $here [dict create \
        CLK [[$tap findITerm CLK] getNet] RESET_B [[$tap findITerm RESET_B] getNet] \
        SCE [[$tap findITerm SCE] getNet] D u_control/board_enable_next_$board Q u_control/board_disable_$board]]
    lappend board_flops $flop
    add_cell inv_2 u_control/board_enable_$board $here [dict create A [net_named u_control/board_disable_$board] \
        Y u_control/board_enable_$board]
    add_cell mux2i_1 u_control/board_enable_next_$board $here [dict create A0 [net_named u_control/board_enable_$board] \
        A1 [port_net s_axi_wdata\[$bit\]] S [net_named u_control/board_write] Y u_control/board_enable_next_$board]

    # read-back: the old TRIGGER image is zero in these bits
    set rdata [lindex $rdata_flops $board]
    set data_in [$rdata findITerm D]
    set old [$data_in getNet]
    $data_in disconnect
    add_cell a21o_1 u_control/board_read_$board [centre $rdata] [dict create A1 [net_named u_control/board_read] \
        A2 [net_named u_control/board_enable_$board] B1 $old X u_control/board_read_data_$board]
    $data_in connect [net_named u_control/board_read_data_$board]
}
stitch_before $board_flops $tap
puts "board enable flops ahead of [$tap getName] in the axi_clk chain"

# Crossing hold, beside the phase registers in the south strip. The field reaches it through the
# SRAM row's middle gap and partition channel 1-2: a repeater north of the gap and one at the
# channel's south mouth set that route. One in the band between them put its pins among the
# readout's wires, where the detailed router had to move them.
set locked_flop [register_of [net_named locked]]
set start_flop [register_of [net_named crossing_start]]
set hold_here [offset [centre $locked_flop] 0 -20]
set channel_x [expr {([[[$block findInst u_slice1] getBBox] xMax] + [[[$block findInst u_slice2] getBBox] xMin]) / 2000.0}]
set north_y [expr {[[[$block findInst u_readout_buffer/u_sram1/u_macro] getBBox] yMax] / 1000.0 + 10}]
set south_y [expr {[[[$block findInst u_slice1] getBBox] yMin] / 1000.0 - 10}]
add_cell inv_1 u_hit_input/board_hold_first $hold_here [dict create A [port_net hit_first] Y u_hit_input/board_hold_first_n]
add_cell mux2_2 u_hit_input/board_hold_load $hold_here [dict create A0 [net_named u_hit_input/board_hold_first_n] \
    A1 [[$start_flop findITerm Q] getNet] S [[$locked_flop findITerm Q] getNet] X u_hit_input/board_hold_load]

set hit_flops [dict create]
foreach inst [$block getInsts] {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    if {[regexp {^u_hit_input/hit_sampled\\?\[(\d+)\\?\]$} [[$q getNet] getName] -> bit]} { dict set hit_flops $bit $inst }
}
if {[dict size $hit_flops] != 480} { error "[dict size $hit_flops] hit registers found, not 480" }
set hold_tap [nearest [dict values $hit_flops] $hold_here]
if {[clock_root $hold_tap] ne "clk"} { error "[$hold_tap getName] is clocked from [clock_root $hold_tap]" }
set hold_flops {}
foreach board {0 1 2 3 4} {
    set enable [net_named u_control/board_enable_$board]
    add_cell buf_8 u_control/board_enable_north_$board [list $channel_x $north_y] [dict create A $enable \
        X u_control/board_enable_channel_$board]
    add_cell buf_8 u_hit_input/board_enable_south_$board [list $channel_x $south_y] [dict create \
        A [net_named u_control/board_enable_channel_$board] X u_hit_input/board_enable_$board]
    add_cell mux2_1 u_hit_input/board_hold_next_$board $hold_here [dict create \
        A0 u_hit_input/board_hold_$board A1 [net_named u_hit_input/board_enable_$board] \
        S [net_named u_hit_input/board_hold_load] X u_hit_input/board_hold_next_$board]
    lappend hold_flops [add_cell sdfxtp_1 u_hit_input/board_hold_flop_$board $hold_here [dict create \
        CLK [[$hold_tap findITerm CLK] getNet] SCE [[$hold_tap findITerm SCE] getNet] \
        D [net_named u_hit_input/board_hold_next_$board] Q [net_named u_hit_input/board_hold_$board]]]
}
stitch_before $hold_flops $hold_tap
puts "crossing hold flops ahead of [$hold_tap getName] in its clk chain"

# Mask gates and buffers. Each board's hold drives a buffer beside it, which drives one at the
# centre of the board's hit registers; that one drives a leaf buffer for each group of twelve
# registers along the strip.
set leaf_loads 12
foreach board {0 1 2 3 4} {
    set registers {}
    foreach bit [dict keys $hit_flops] {
        if {$bit / 96 == $board} { lappend registers [list [dict get $hit_flops $bit] {*}[centre [dict get $hit_flops $bit]]] }
    }
    set registers [lsort -real -index 1 $registers]
    set sum_x 0
    set sum_y 0
    foreach register $registers { set sum_x [expr {$sum_x + [lindex $register 1]}]; set sum_y [expr {$sum_y + [lindex $register 2]}] }
    set middle [list [expr {$sum_x / 96}] [expr {$sum_y / 96}]]
    add_cell buf_8 u_hit_input/board_mask_root_$board [offset $hold_here 0 -8] [dict create \
        A [net_named u_hit_input/board_hold_$board] X u_hit_input/board_mask_trunk_$board]
    add_cell buf_8 u_hit_input/board_mask_trunk_$board $middle [dict create \
        A [net_named u_hit_input/board_mask_trunk_$board] X u_hit_input/board_mask_$board]
    for {set group 0} {$group * $leaf_loads < 96} {incr group} {
        set members [lrange $registers [expr {$group * $leaf_loads}] [expr {($group + 1) * $leaf_loads - 1}]]
        set sum_x 0
        set sum_y 0
        foreach register $members { set sum_x [expr {$sum_x + [lindex $register 1]}]; set sum_y [expr {$sum_y + [lindex $register 2]}] }
        set leaf_net u_hit_input/board_mask_${board}_$group
        add_cell buf_4 u_hit_input/board_mask_leaf_${board}_$group \
            [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] \
            [dict create A [net_named u_hit_input/board_mask_$board] X $leaf_net]
        foreach register $members {
            set flop [lindex $register 0]
            set data_in [$flop findITerm D]
            set old [$data_in getNet]
            set bit [lsearch -exact [dict values $hit_flops] $flop]
            set bit [lindex [dict keys $hit_flops] $bit]
            $data_in disconnect
            add_cell and2_1 u_hit_input/hit_mask_$bit [centre $flop] [dict create A $old \
                B [net_named $leaf_net] X u_hit_input/hit_masked_$bit]
            $data_in connect [net_named u_hit_input/hit_masked_$bit]
        }
    }
}
puts "[llength $added_cells] cells added"

# Legal placement moves only the new cells: every start cell is locked around it.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Start cells that moved or went, and new cells legalized far from where they were put
set moved {}
set removed {}
dict for {name figures} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match *FILLER* $name] && ![string match *fill* [lindex $figures 0]]} { lappend removed $name }
        continue
    }
    if {[lindex $figures 1] ne [$inst getLocation]} { lappend moved $name }
}
if {[llength $moved] || [llength $removed]} {
    error "start cells moved: [lrange $moved 0 9]; removed: [lrange $removed 0 9]"
}

# Every net with a new or lost pin loses its wires and is routed again. Each of them has a pin on a
# new cell: a net that a start cell's pin left went to a new cell's input, and the one it joined
# is a new cell's output.
set touched [dict create]
foreach inst $added_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set rewired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "[dict size $touched] nets touched, $rewired of them with wires taken out"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion.rpt

# detailed route, again after ripping up the wires around a pin that it finds no access point on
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
        puts "eco: no access point on $pin; the wires of $ripped nets around it taken out, routing again"
    }
    error "eco: the detailed route found pins without access points four times"
}

set drc_report $build_dir/reports/eco.drc.rpt
route_round $drc_report
global_connect

# Nets whose wires the route changed: the edit's own, and neighbours that the detailed router ripped
# up to clear its violations around the new cells' pins. They are found by comparing the routing
# of each net in the start's DEF and in one written here.
proc rerouted_nets {} {
    global build_dir release_dir
    write_def $build_dir/eco_route.def
    set rerouted [dict create]
    set names [exec python3 flow/eco/rerouted.py $release_dir/9_final.def $build_dir/eco_route.def]
    foreach name [split [string trim $names] "\n"] {
        dict set rerouted $name 1
    }
    return $rerouted
}

# Antenna repair, if any net is over the ratio. Only a net whose wires this route changed can be,
# and the stage stops on any other. The first round's diodes are checked again after their route.
for {set round 0} {$round < 3} {incr round} {
    set antenna [check_antennas -report_file $build_dir/reports/eco_$round.antenna.rpt]
    set rerouted [rerouted_nets]
    puts "eco: $antenna antenna nets after route $round, [dict size $rerouted] nets with new wires"
    if {$antenna == 0} break
    set file [open $build_dir/reports/eco_$round.antenna.rpt]
    set text [read $file]
    close $file
    foreach {-> name} [regexp -all -inline -line {^Net: (\S+)} $text] {
        if {![dict exists $rerouted $name]} {
            error "antenna violation on $name, whose wires the route did not change"
        }
    }
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
    global_route -start_incremental
    set diodes {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [lsearch -exact $added_cells $inst] < 0} { lappend diodes $inst }
    }
    foreach inst $locked { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $diodes {
        lappend added_cells $inst
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    route_round $drc_report
    global_connect
    set antenna [check_antennas -report_file $build_dir/reports/eco_last.antenna.rpt]
}
set rerouted [rerouted_nets]
puts "eco: [dict size $rerouted] nets with wires new or changed since the start"
set file [open $build_dir/reports/eco.rerouted.txt w]
puts $file [join [lsort [dict keys $rerouted]] "\n"]
close $file

set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set problems [concat [placement_problems $build_dir/reports/eco.check_placement.rpt] [supply_problems]]
if {$violations} { lappend problems "$violations routing violations (see $drc_report)" }
if {[llength $unrouted]} { lappend problems "[llength $unrouted] signal nets without wires: [lrange $unrouted 0 9]" }
if {$antenna} { lappend problems "$antenna antenna nets after three rounds" }
puts "eco: [llength $added_cells] cells added, $violations routing violations, [expr {[clock seconds] - $start}] s"
if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] { puts "FAIL $problem" }
    write_db $build_dir/8_eco_failed.odb
    exit 1
}
write_db $build_dir/8_eco.odb

# timing on the new wires, beside the start's
foreach corner {ss ff} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
    write_spef $build_dir/8_eco_$corner.spef
}
foreach corner {ss ff} { read_spef -corner $corner $build_dir/8_eco_$corner.spef }
report_stage eco
report_slack eco
report_functional eco
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco.electrical.rpt
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins"
