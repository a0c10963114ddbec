# SLACK BY CORNER
proc report_corners {name} {
    global build timing_corners
    set report $build/reports/$name.rpt
    set out [open $report w]
    foreach corner $timing_corners {
        foreach {check side} {setup max hold min} {
            set worst [worst_slack -$side -corner $corner]
            set total [total_negative_slack -$side -corner $corner]
            puts $out [format "%-6s %-5s worst slack %8.1f tns %10.1f" $corner $check $worst $total]
        }
    }
    close $out
    foreach corner $timing_corners {
        report_clock_skew -corner $corner -digits 1 >> $report
        report_clock_latency -corner $corner -digits 1 >> $report
    }
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [read [open $report]]
    foreach corner $timing_corners {
        report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 1 >> $report
        report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 1 >> $report
    }
}
