# Loading and stage reports shared by the OpenROAD stages

proc read_libraries {corner_list} {
    global corners corner_libs
    set corners $corner_list
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [dict get $corner_libs $corner]
    }
}

# SDC and wire RC of a linked design. The SDC's warnings are kept, since a name that matches nothing is only a warning.
proc read_timing {sdc} {
    global sdc_warnings
    tee -variable messages -quiet "read_sdc $sdc"
    set sdc_warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|Warning}]
    puts [string trim $messages]
    uplevel #0 source flow/common/rc.tcl
}

proc design_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![$master isBlock]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $tap_area) / $core_area : 0.0}]
    return [dict create cells $cells cell_area $cell_area tap_area $tap_area core_area $core_area utilization $utilization]
}

# Size, slow-corner timing and constraint health of one stage, into build/.../reports/STAGE.rpt
proc report_stage {stage} {
    global build_dir sdc_warnings
    file mkdir $build_dir/reports
    set report $build_dir/reports/$stage.rpt
    set figures [design_figures]

    set out [open $report w]
    puts $out "stage $stage"
    puts $out [format "cells %d" [dict get $figures cells]]
    puts $out [format "cell_area_um2 %.1f" [dict get $figures cell_area]]
    puts $out [format "tap_area_um2 %.1f" [dict get $figures tap_area]]
    puts $out [format "core_area_um2 %.1f" [dict get $figures core_area]]
    puts $out [format "utilization_pct %.2f" [dict get $figures utilization]]
    puts $out [format "setup_wns_ns %.3f" [worst_slack -max -corner ss]]
    puts $out [format "setup_tns_ns %.3f" [total_negative_slack -max -corner ss]]
    puts $out "sdc_warnings [llength $sdc_warnings]"
    foreach line $sdc_warnings { puts $out "  $line" }
    close $out

    check_setup -verbose -unconstrained_endpoints >> $report
    report_wns -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_checks -corner ss -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    puts "stage $stage: [dict get $figures cells] cells, [format %.0f [dict get $figures cell_area]] um2,\
        [format %.1f [dict get $figures utilization]]% utilization, WNS [format %.3f [worst_slack -max -corner ss]] ns,\
        TNS [format %.2f [total_negative_slack -max -corner ss]] ns, [llength $sdc_warnings] SDC warnings; see $report"
}
