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
        set out [open $report a]
        puts $out [report_sink_arrivals $corner]
        close $out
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

# CLOCK ARRIVALS
# Rising core_clk arrival, midway between early and late, at the partitions'
# and macros' clock pins, against the mean over the top's own registers.
proc mean_register_arrival {corner} {
    set registers {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend registers $pin
        }
    }
    set total 0.0
    foreach pin $registers {
        set total [expr {$total + [pin_arrival $pin $corner]}]
    }
    return [list [expr {$total / [llength $registers]}] [llength $registers]]
}

proc report_sink_arrivals {corner} {
    lassign [mean_register_arrival $corner] mean count
    set lines [list [format "%s: mean core_clk arrival at %d register clock pins %.1f" $corner $count $mean]]
    foreach pin [get_pins {u_part_*/core_clk u_shared_mem*/clk}] {
        lappend lines [format "%s: %-45s %.1f" $corner [get_full_name $pin] [pin_arrival $pin $corner]]
    }
    return [join $lines \n]
}

proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first "(core_clk ^) r " $text]
    scan [string range $text [expr {$at + 15}] end] %f:%f early late
    return [expr {($early + $late) / 2}]
}
