# Setup and hold of a stage at both corners, printed and added to its report

proc report_slack {stage} {
    global build_dir
    set line "stage $stage:"
    foreach corner {ss ff} {
        append line [format " %s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f;" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    set report [open $build_dir/reports/$stage.rpt a]
    puts $report [string trimright $line ";"]
    close $report
    report_checks -corner ff -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $build_dir/reports/$stage.rpt
    puts [string trimright $line ";"]
}
