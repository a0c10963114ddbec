# ECO 2, LAST SESSION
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
report_corners eco2
foreach corner $timing_corners {
    puts [format "eco2: %-4s corner, worst setup slack %6.1f ps, worst hold slack %6.1f ps" \
        $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# SLACK AT THE RESULT REGISTERS
# Setup at the slow corner into each lane's result register, by pin, and the
# paths through the used spares at both corners.
set handle [open $::env(USED_SPARES)]
set outputs {}
foreach line [split [string trim [read $handle]] \n] {
    lappend outputs [lindex [split $line \t] 2]/Y
}
close $handle
foreach lane {0 1 2 3} {
    foreach pin {D SE SI} {
        set worst inf
        for {set bit 0} {$bit < 16} {incr bit} {
            set path [find_timing_paths -corner slow -path_delay max \
                -to [get_pins "u_lane$lane.u_alu.result\\\[$bit\\\]\$_SDFFE_PP0P_/$pin"]]
            if {$path ne ""} {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
        puts [format "eco2: lane %d result register %-2s worst setup slack %6.1f ps (slow corner)" $lane $pin $worst]
    }
}
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -through [get_pins $outputs] -group_path_count 5 -format end -digits 1
    report_checks -corner $corner -path_delay min -through [get_pins $outputs] -group_path_count 5 -format end -digits 1
}

# VIOLATIONS
# Release 2.0's database has none at either corner, so any that is counted
# here is the fix's. The stage then stops: its repair is written from the
# paths that it names, as a stage of its own.
set counts [dict create]
foreach {check side} {setup max hold min} {
    dict set counts $check [llength [find_timing_paths -path_delay $side -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
}
dict set counts slew [sta::max_slew_violation_count]
dict set counts capacitance [sta::max_capacitance_violation_count]
dict set counts fanout [sta::max_fanout_violation_count]
puts "eco2: violations [join [lmap {check count} $counts {list $check $count}] {, }]"
if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
    error "eco2: the patch leaves violations, see $build/reports/eco2.rpt"
}

# NEW WIRES
# Each changed net's routed length, from its wire shapes, for the record.
set handle [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $handle]] \n]
close $handle
set out [open $build/reports/eco2.wires.txt w]
set shape [odb::dbShape]
foreach name $changed {
    set net [[ord::get_db_block] findNet $name]
    set length 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set itr [odb::dbWireShapeItr]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {![$shape isVia]} {
                incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
            }
        }
    }
    puts $out [format "%s\t%.2f" $name [expr {$length / 1000.0}]]
}
close $out
