# Sign-off conditions checked on a placed database; each returns the problems it found

proc constraint_problems {report} {
    global sdc_warnings
    set problems {}
    foreach line $sdc_warnings { lappend problems "SDC: $line" }
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
        -unconstrained_endpoints -loops -generated_clocks > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} { lappend problems "check_setup: [lindex [split $text "\n"] 0] (see $report)" }
    return $problems
}

proc placement_problems {report} {
    set problems {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} { lappend problems "[$inst getName] is not placed" }
    }
    if {[catch {check_placement -verbose -report_file_name $report} message]} {
        lappend problems "check_placement: $message (see $report)"
    }
    return $problems
}

proc supply_problems {} {
    set problems {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
    foreach net {VPWR VGND} {
        if {[catch {check_power_grid -net $net} message]} { lappend problems "check_power_grid $net: $message" }
    }
    return $problems
}
