# Top-level clock trees, then timing repair against the built trees
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
set_thread_count $thread_count
set start [clock seconds]

source flow/correlator/libraries.tcl
read_db $build_dir/4_place.odb
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding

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
global_connect
set_propagated_clock [all_clocks]
detailed_placement
report_clock_skew -digits 3
report_clock_latency -digits 3 > $build_dir/reports/6_cts.latency.rpt

# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_timing $sdc_flow
estimate_parasitics -placement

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
detailed_placement
read_timing $sdc_flow
estimate_parasitics -placement
report_slack 6_cts_before_repair
report_functional 6_cts_before_repair

repair_design
repair_both_modes
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_slack 6_cts
report_functional 6_cts
puts "clock tree and repair took [expr {[clock seconds] - $start}] s"

set problems [concat [placement_problems $build_dir/reports/6_cts.check_placement.rpt] [supply_problems]]
if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] { puts "FAIL $problem" }
    write_db $build_dir/6_cts_failed.odb
    exit 1
}
write_db $build_dir/6_cts.odb
