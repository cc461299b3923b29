# Top-level detailed route, antenna count on the routed wires, and extracted timing
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
# The detailed route is the longest stage and runs alone, so it takes fourteen threads, fixed, so that
# it repeats exactly; the stages around it keep eight.
set_thread_count 14
set start [clock seconds]

source flow/correlator/libraries.tcl
read_db $build_dir/7_grt.odb
set ::clock_tree_built 1
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding
pad_clock_cells

# detailed route
# Its iterations end at 29. On the top with the south strip sized for 460 tracks, iterations 0 to 28
# took 9,599 s and left 12 violations, all met1 shorts; from iteration 32 on 11 stayed through some
# twenty more iterations, of which 43, 46 and 53 each ran over 20 minutes on one thread. The
# violations left are mended on the routed database by route_fix.tcl (rules.mk).
set drc_report $build_dir/reports/8_route.drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 29

# Diodes for the nets that the global-route repair left over the ratio, a round at a time on the
# routed wires. Only the diodes move in legal placement, since a moved cell would land under wires
# that are not routed again. The router's update of the global routes can stop on the diodes'
# congestion (GRT-0232); the detailed router then routes the touched nets from the guides it has.
set round 0
while 1 {
    set antenna_nets [check_antennas -report_file $build_dir/reports/8_route.antenna.rpt]
    puts "antenna check $round: $antenna_nets nets over the ratio"
    if {$antenna_nets == 0 || [incr round] > $route_antenna_rounds} break
    set placed [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
    if {[catch {repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin} message]} {
        puts "antenna repair round $round: $message"
    }
    fix_spares "antenna repair round $round"
    foreach inst $placed { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $placed { $inst setPlacementStatus PLACED }
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
}

set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "detailed route: $violations violations, $antenna_nets antenna nets, [expr {[clock seconds] - $start}] s"

set problems [concat [placement_problems $build_dir/reports/8_route.check_placement.rpt] [supply_problems]]
if {$violations} { lappend problems "$violations routing violations (see $drc_report)" }
if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] { puts "FAIL $problem" }
    write_db $build_dir/8_route_failed.odb
    exit 1
}
write_db $build_dir/8_route.odb

# Extraction drops the router's patches, so it comes after the database is written.
foreach corner {ss ff} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
    write_spef $build_dir/8_route_$corner.spef
}
foreach corner {ss ff} { read_spef -corner $corner $build_dir/8_route_$corner.spef }
set_port_reference
report_stage 8_route
report_slack 8_route
report_functional 8_route
