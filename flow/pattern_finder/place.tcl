# Partition placement
source flow/common/settings.tcl
source flow/pattern_finder/settings.tcl
source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
set_thread_count $thread_count
set start [clock seconds]

read_libraries {ss ff}
read_db $build_dir/4_pdn.odb
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set base_area [dict get [design_figures] cell_area]

# global placement
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
global_placement -timing_driven -routability_driven -density $place_density

# Chains again by location: bands of rows, alternately west to east and back, cut into equal chains.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {$chain_band_rows * $row_height}]
set keyed {}
foreach flop [scan_flops] {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
}
set flops {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend flops [lindex $entry 2] }
stitch_chains [split_chains $flops $chain_count]

# port buffers, the reset tree and electrical repair
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_2
# In shift the top's reset pin reaches every flop's reset through the synchronizer's bypass, within
# the one clk period that the constraints give the resets, so the partition's share must be short.
# Left to the placer's and repair_design's buffering, its 835 loads hung on a chain of up to 14
# buffers (6.4 ns).
source flow/common/fanout_tree.tcl
set port_loads [lmap iterm [[port_net rst_n] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] != 1} {
    puts "Error: rst_n has [llength $port_loads] loads after buffer_ports, one port buffer expected"
    exit 1
}
set reset_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
set reset_net [$reset_net getName]
# Timing-driven global placement has already buffered it as a chain, which goes first.
puts "reset net $reset_net: [flatten_buffers [[ord::get_db_block] findNet $reset_net]] buffers taken out"
puts "reset tree on $reset_net: [build_fanout_tree $reset_net reset_tree $reset_tree_leaf $reset_tree_branch] buffers, leaves first"
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
optimize_mirroring
global_connect

estimate_parasitics -placement
report_stage 5_place
set figures [design_figures]
puts [format "taps and repair take %.1f points of the core over synthesis and scan" \
    [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures tap_area] - $base_area) / [dict get $figures core_area]}]]
puts "placement took [expr {[clock seconds] - $start}] s"

# checks
lassign [trace_chains $chain_count] chain_lengths chain_problems
set problems [concat \
    [constraint_problems $build_dir/reports/5_place.check_setup.rpt] \
    [placement_problems $build_dir/reports/5_place.check_placement.rpt] \
    [supply_problems] \
    $chain_problems]

# The flop count, and so the chain length, is set by the RTL. An overrun is reported and stops nothing,
# so that the top level keeps getting views.
set report [open $build_dir/reports/5_place.rpt a]
for {set index 0} {$index < $chain_count} {incr index} {
    set length [lindex $chain_lengths $index]
    if {$length > $max_chain_length} {
        set line "VIOLATION scan chain $index has $length flops, over the specification's $max_chain_length"
        puts $line
        puts $report $line
    }
}
close $report

if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] { puts "FAIL $problem" }
    puts "[llength $problems] problems; the database is kept as $build_dir/5_place_failed.odb"
    write_db $build_dir/5_place_failed.odb
    exit 1
}
write_db $build_dir/5_place.odb
file delete $build_dir/5_place_failed.odb
