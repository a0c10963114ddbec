set timing_corners {slow fast}

# ECO'D PARTITION VIEWS
# The top's settings name release 2.0's partition views. Their reads are
# sent to the ECO's views, and nothing else changes.
set eco_views $::env(ECO_VIEWS)
foreach command {read_lef read_liberty} {
    rename ::$command ::release_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        ::release_COMMAND {*}[string map [list build/vla_partition/ $::eco_views/] $args]
    }]
}

source flow/load.tcl
source flow/$level_dir/report.tcl
read_db $::env(START_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $build/reports/eco2.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build/reports/eco2.spef
}
report_corners eco2

# VIOLATIONS
foreach corner $timing_corners {
    puts [format "eco2: %-4s corner, worst setup slack %6.1f ps, worst hold slack %6.1f ps" \
        $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set counts [dict create]
foreach {check side} {setup max hold min} {
    dict set counts $check [llength [find_timing_paths -path_delay $side -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
}
dict set counts slew [sta::max_slew_violation_count]
dict set counts capacitance [sta::max_capacitance_violation_count]
dict set counts fanout [sta::max_fanout_violation_count]
puts "eco2: violations [join [lmap {check count} $counts {list $check $count}] {, }]"

# NOTHING TO REPAIR
# The stage writes its own database and DEF from the start database, with
# its netlist, placement, tree and wires unchanged. A violation stops the
# stage: a repair of the top would be a stage of its own, with its cause in
# the record.
if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
    error "eco2: the ECO'd partition's views leave violations at the top"
}
save_stage 9_eco
puts "eco2: no violation at either corner, the top is written unchanged from release 2.0's database"
