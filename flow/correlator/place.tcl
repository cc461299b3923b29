# Top-level placement: timing-driven global placement, scan stitching, repair and legal placement
source flow/common/settings.tcl
source flow/correlator/settings.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/correlator/figures.tcl
set_thread_count $thread_count
set start [clock seconds]

set partition_ideal_edge 1
source flow/correlator/libraries.tcl
read_db $build_dir/3_pdn.odb
read_timing $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Global placement counts every soft blockage as fixed area inside each fence and then diverges
# (GPL-0305), so the blockages are set aside for it and put back before repair and legal placement.
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    odb::dbBlockage_destroy $blockage
}

# global placement around the fixed macros, each strip's logic in its fence
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
# Timing-driven global placement runs without the clear and preset arcs. Through the reset nets, which
# are not buffered yet, they put every register behind a path of many ns, and the placement's timing
# weights and virtual repair then kept it from converging: with the arcs its routability inflation
# reached 27% of the cell area, the top-level region stopped at its iteration limit, and repair found
# 5,989 slew misses after it. Without them the inflation was 4% and repair found 94 slew and 81
# capacitance misses (run record Release 11.0 build).
set sta_preset_clear_arcs_enabled 0
global_placement -timing_driven -routability_driven -density $place_density
set sta_preset_clear_arcs_enabled 1
foreach box $blockages { create_blockage -region $box -soft }

source flow/correlator/scan_stitch.tcl
source flow/correlator/spares.tcl

# port buffers and electrical repair
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_2
estimate_parasitics -placement
repair_design

# Repair drops buffers on long nets straight over the SRAMs, and the nearest free lane can lie a few
# hundred um away, so legalization may move cells far. With fences, detailed placement crashes on a
# padded tie (DPL checkPadding), so this first pass runs without the tie padding.
set_placement_padding -masters $tie_cell -left 0 -right 0
detailed_placement -max_displacement $legalize_displacement

# Every cell now sits in its strip, and the fences go, so that the later stages can legalize with the
# full tie padding. Repair then mends the nets that legalization stretched.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
estimate_parasitics -placement
repair_design

# Setup is repaired for functional mode first, then with the test pins free. A scan_enable path crosses
# the whole die and misses one clk period, so repair would otherwise spend itself there; shift mode
# gives that path 40 ns.
set_case_analysis 0 [get_ports {test_mode scan_enable}]
repair_timing -setup
unset_case_analysis [get_ports {test_mode scan_enable}]
repair_timing -setup
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
detailed_placement -max_displacement $legalize_displacement
# The spares are fixed only now, since the first pass placed their tie cells without padding.
foreach inst $spare_cells { $inst setPlacementStatus FIRM }
optimize_mirroring
global_connect

estimate_parasitics -placement
report_stage 4_place
set_case_analysis 0 [get_ports {test_mode scan_enable}]
puts [format "functional mode: WNS %.3f ns, TNS %.2f ns" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/reports/4_place.func.rpt
unset_case_analysis [get_ports {test_mode scan_enable}]
set figures [strip_figures $block]
foreach strip {south band north channels placed} {
    lassign [dict get $figures $strip] height area utilization
    puts [format "%-8s %8.2f um %10.0f um2 %6.1f%%" $strip $height $area $utilization]
}
puts "placement took [expr {[clock seconds] - $start}] s"

# The SRAMs' port 1 is unused and its clock tied low, and so are the spare flops' clocks, so those are
# the only unclocked register pins allowed. Any other line from check_setup still fails the stage.
set constraint_issues [constraint_problems $build_dir/reports/4_place.check_setup.rpt]
set allowed [lmap cell [get_cells -hierarchical -filter "ref_name == $sram"] {string cat [get_full_name $cell] /clk1}]
lappend allowed {*}[lmap inst $spare_flops {string cat [$inst getName] /CLK}]
set report [open $build_dir/reports/4_place.check_setup.rpt]
set other {}
foreach line [split [string trim [read $report]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line in $allowed || [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} continue
    lappend other $line
}
close $report
if {[llength $other] == 0} {
    set constraint_issues [lsearch -all -inline -not -glob $constraint_issues "check_setup:*"]
}

# checks
# The spare flops join no chain, so the chain check's line for each of them is dropped.
set spare_lines [lmap inst $spare_flops {string cat [$inst getName] " is on no chain"}]
set chain_clocks {}
foreach chain $clk_chains { dict set chain_clocks $chain clk }
foreach chain $axi_chains { dict set chain_clocks $chain axi_clk }
set problems [concat \
    $constraint_issues \
    [placement_problems $build_dir/reports/4_place.check_placement.rpt] \
    [macro_problems $block] \
    [supply_problems] \
    [lmap problem [chain_problems_by_clock $block $chain_clocks $max_chain_length {rst_n axi_rst_n}] {
        expr {$problem in $spare_lines ? [continue] : $problem}
    }]]
if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] { puts "FAIL $problem" }
    puts "[llength $problems] problems; the database is kept as $build_dir/4_place_failed.odb"
    write_db $build_dir/4_place_failed.odb
    exit 1
}
write_db $build_dir/4_place.odb
