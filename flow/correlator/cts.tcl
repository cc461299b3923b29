# Timing repair against the built clock trees, on the partitions' views at their clock pin's transition
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/backend.tcl
source flow/correlator/backend.tcl
source flow/common/slack.tcl
source flow/common/checks.tcl
set_thread_count $thread_count
set start [clock seconds]

source flow/correlator/libraries.tcl
read_db $build_dir/5_tree.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters [concat $tie_cell $npc_padded_cells] -left $tie_padding -right $tie_padding
pad_clock_cells

# The port budgets count from the registers' mean clock arrival on the built trees.
set ::clock_tree_built 1
read_timing $sdc_flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_port_reference
report_clock_latency -digits 3 > $build_dir/reports/6_cts.latency.rpt
report_slack 6_cts_before_repair
report_functional 6_cts_before_repair

repair_design
repair_both_modes
detailed_placement
# No mirroring pass: its result depends on the machine's load. From one tree stage (the run of
# 45bcac5's 5_tree.odb) it mirrored 5,545 cells on an idle machine and 5,544 beside other jobs,
# and so two clean-checkout runs of one flow (45bcac5 and fdf7d16) parted from this stage on;
# without it the stage wrote the same database idle, again, and beside ten busy loops.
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
