# Partition clock tree, then timing repair against the built tree
source flow/common/settings.tcl
source flow/pattern_finder/settings.tcl
source flow/common/backend.tcl
source flow/pattern_finder/backend.tcl
source flow/common/open.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
set_thread_count $thread_count
set start [clock seconds]

read_libraries {ss ff}
read_db $build_dir/5_place.odb
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding

# clock tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
report_clock_skew -digits 3
report_clock_latency -digits 3 > $build_dir/reports/6_cts.latency.rpt

# The port budgets count from the registers' mean clock arrival, which exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_timing $sdc_flow
estimate_parasitics -placement
report_slack 6_cts_before_repair

# repair at both corners
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_slack 6_cts
puts "clock tree and repair took [expr {[clock seconds] - $start}] s"

set problems [concat [placement_problems $build_dir/reports/6_cts.check_placement.rpt] [supply_problems]]
if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] { puts "FAIL $problem" }
    write_db $build_dir/6_cts_failed.odb
    exit 1
}
write_db $build_dir/6_cts.odb
