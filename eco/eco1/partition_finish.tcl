# ECO 1, LAST SESSION
# The patched DEF with the changed nets' wiring spliced in becomes the ECO's
# database, and is timed at both corners.
set timing_corners {slow fast}
source flow/load.tcl
source flow/$level_dir/report.tcl
read_def $::env(SPLICED_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_placement
check_antennas
save_stage 9_eco

# TIMING
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $build/reports/9_eco.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build/reports/9_eco.spef
}
report_corners eco1
foreach corner $timing_corners {
    puts [format "eco1: %-4s corner, worst setup slack %6.1f ps, worst hold slack %6.1f ps" \
        $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -through [get_pins eco1_*/Y] -group_path_count 5 -format end -digits 1
    report_checks -corner $corner -path_delay min -through [get_pins eco1_*/Y] -group_path_count 5 -format end -digits 1
}

# VIOLATIONS
# Release 1.0's database has none at either corner, so any that is counted
# here is the patch's. The stage then stops: its repair is written from the
# paths that it names, as a stage of its own.
set counts [dict create]
foreach {check side} {setup max hold min} {
    dict set counts $check [llength [find_timing_paths -path_delay $side -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
}
dict set counts slew [sta::max_slew_violation_count]
dict set counts capacitance [sta::max_capacitance_violation_count]
dict set counts fanout [sta::max_fanout_violation_count]
puts "eco1: violations [join [lmap {check count} $counts {list $check $count}] {, }]"
if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
    error "eco1: the patch leaves violations, see $build/reports/eco1.rpt"
}
