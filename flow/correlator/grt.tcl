# Top-level global route and repair on its wires
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
source flow/common/fanout_tree.tcl
source flow/correlator/steer.tcl
source flow/correlator/antenna.tcl
set_thread_count $thread_count
set start [clock seconds]

source flow/correlator/libraries.tcl
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding
pad_clock_cells

# The clock nets take the default rule. Under congestion the router drops their wider rule one net at
# a time, with a full round of iterations for each, which took over an hour on this die.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# the overflow in a congestion report, summed over its cells
proc congestion_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set file [open $report]
        foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $file]] { incr overflow $value }
        close $file
    }
    return $overflow
}

# global route
dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
# Overflow that the router's own iterations leave stops the stage, with the congestion report kept.
set congestion_report $build_dir/reports/7_grt.congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_report -verbose
set overflow [congestion_overflow $congestion_report]
puts "global route overflow: $overflow"
if {$overflow > $max_overflow} {
    puts "FAIL global route leaves an overflow of $overflow (see $congestion_report)"
    write_db $build_dir/7_grt_failed.odb
    exit 1
}

# Signals steered through another channel or round the row's end, and a new route.
set step_start [clock seconds]
for {set pass 1} {$pass <= $steer_passes} {incr pass} {
    if {[steer_channels] == 0} break
    file delete $congestion_report
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_report
    set overflow [congestion_overflow $congestion_report]
    puts "global route overflow after steering: $overflow"
    if {$overflow > $max_overflow} {
        puts "FAIL global route leaves an overflow of $overflow after steering (see $congestion_report)"
        write_db $build_dir/7_grt_failed.odb
        exit 1
    }
}
puts "steering: crossing nets in the guides, [steer_counts [steer_crossings]]; [expr {[clock seconds] - $step_start}] s"

estimate_parasitics -global_routing
set_port_reference
report_slack 7_grt_before_repair
report_functional 7_grt_before_repair

# Repair on the global routes. The resizer reads the routed wires of every net that it leaves alone
# and estimates the ones that it changes from placement (EST-0027), and a new route follows each
# round. Updating the routes incrementally instead did not finish: after repair_design's thousand
# buffers and their legalization the router's incremental update spent over ten minutes in maze
# routing (run record Top-level repair on global routes), while a whole route takes under two.
proc route_again {stage} {
    global congestion_report max_overflow build_dir
    file delete $congestion_report
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_report
    set overflow [congestion_overflow $congestion_report]
    puts "global route overflow after $stage: $overflow"
    if {$overflow > $max_overflow} {
        puts "FAIL global route leaves an overflow of $overflow after $stage (see $congestion_report)"
        write_db $build_dir/7_grt_failed.odb
        exit 1
    }
    estimate_parasitics -global_routing
}
set step_start [clock seconds]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
route_again repair_design
puts "repair_design and a new route took [expr {[clock seconds] - $step_start}] s"
report_slack 7_grt_after_design

# Antenna buffers on these routes (flow/correlator/antenna.tcl): a gate pin whose ratio is above what
# one diode allows, with the margin of the diode rounds, gets a buffer beside it, ahead of the timing
# rounds so that they time it. Left to the diode rounds, such pins took stacks of diodes: on the
# global routes of 375bedb's flow, 225 pins were over 1,942, and the rounds put 4,679 diodes on 523
# nets, 223 of them with ten or more, which loaded those nets past the slew limit (run record
# Release 11.0 build, Antenna buffers on the global routes).
set step_start [clock seconds]
set antenna_report $build_dir/reports/7_grt_antenna_buffers.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
set antenna_buffer_ratio [expr {$antenna_one_diode_limit * (100 - $antenna_margin) / 100.0}]
set antenna_buffers [buffer_antenna_pins [antenna_pins $antenna_report $antenna_buffer_ratio] $eco_split_cell antenna_buf_grt]
puts "antenna buffers: $antenna_nets nets over the ratio, $antenna_buffers pins over $antenna_buffer_ratio buffered"
detailed_placement
route_again "the antenna buffers"
puts "antenna buffers and a new route took [expr {[clock seconds] - $step_start}] s"
report_slack 7_grt_after_antenna_buffers

# Setup and hold, a round at a time with a new route, until a round leaves nothing to repair.
for {set round 1} {$round <= $timing_rounds} {incr round} {
    set step_start [clock seconds]
    repair_both_modes
    detailed_placement
    route_again "repair_timing round $round"
    puts "repair_timing round $round and a new route took [expr {[clock seconds] - $step_start}] s"
    report_slack 7_grt_after_timing_$round
    set_case_analysis 0 [get_ports $test_pins]
    set setup [worst_slack -max -corner ss]
    unset_case_analysis [get_ports $test_pins]
    if {$setup >= 0 && [worst_slack -min -corner ss] >= 0 && [worst_slack -min -corner ff] >= 0} break
}

# Antenna diodes and jumpers on the global routes, one iteration a round. The router's update of the
# routes after the diodes are placed stops on their local congestion (GRT-0232, a few cells over),
# which is caught, and the routes are then kept with that congestion by an empty incremental round.
write_db $build_dir/7_grt_before_antennas.odb
for {set round 1} {$round <= $antenna_iterations} {incr round} {
    set step_start [clock seconds]
    if {[catch {repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin} message]} {
        puts "antenna round $round: $message"
    }
    fix_spares "antenna round $round"
    global_route -start_incremental
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    puts "antenna round $round took [expr {[clock seconds] - $step_start}] s, overflow [congestion_overflow $congestion_report]"
}
estimate_parasitics -global_routing
report_slack 7_grt_after_antennas
report_functional 7_grt_after_antennas

# Then a new route from scratch, with the diodes in place. The rounds' incremental updates took six
# nets whose pins all lie in the south strip up through the partition channels to y 821 to 1,311 um
# and back, and the global route of e97f4e7 ended at -1.049 ns of functional setup on paths from a
# partition into the candidate merge; a new route of that database kept all but one of the six in the
# strip and gave +0.037 ns, with an overflow of 6 as before (run record Release 11.0 build, ECO rounds). It drops the rounds' jumpers, so more nets
# are over the antenna ratio after the detailed route, which the ECO rounds' diodes and buffers take.
# The diodes and the new route change the wires after the last timing round. Repair in place on these
# routes stopped with EST-0104 (inconsistent parasitics state), so the stage reports the slack that
# they leave, and the routed stage's extracted timing is the check.
route_again "the antenna rounds"

global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 7_grt
report_slack 7_grt
report_functional 7_grt
puts "global route took [expr {[clock seconds] - $start}] s"

set problems [concat [placement_problems $build_dir/reports/7_grt.check_placement.rpt] [supply_problems] [steer_problems]]
if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] { puts "FAIL $problem" }
    write_db $build_dir/7_grt_failed.odb
    exit 1
}
write_db $build_dir/7_grt.odb
