set timing_corners {slow fast}
source flow/load.tcl
source flow/$level_dir/report.tcl
load_design 8_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
# One extraction, read back for each corner, so that fast-corner hold is
# timed on its own annotation.
proc annotate_corners {spef} {
    global platform extraction_rules timing_corners
    extract_parasitics -ext_model_file $platform/$extraction_rules
    write_spef $spef
    foreach corner $timing_corners {
        read_spef -corner $corner $spef
    }
}

# VIOLATIONS
# Setup and hold are counted at both corners, by endpoint.
proc count_violations {} {
    global timing_corners setup_margin hold_margin
    foreach corner $timing_corners {
        puts [format "9_eco: %-4s corner, worst setup slack %6.1f ps, worst hold slack %6.1f ps" \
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
    puts "9_eco: violations [join [lmap {check count} $counts {list $check $count}] {, }], repair margins setup $setup_margin ps and hold $hold_margin ps"
    return $counts
}

annotate_corners $build/reports/8_route.spef
report_corners 9_eco.before
set violations [count_violations]

# NOTHING TO REPAIR
# The routed database is copied as it is, so the hand-off matches the route
# exactly. The copies get the time of the copy, or make would take them for
# older than the stage's stamp.
if {[tcl::mathop::+ {*}[dict values $violations]] == 0} {
    foreach kind {odb def} {
        file copy -force $build/8_route.$kind $build/9_eco.$kind
        file mtime $build/9_eco.$kind [clock seconds]
    }
    file copy -force $build/reports/9_eco.before.rpt $build/reports/9_eco.rpt
    puts "9_eco: no violation at either corner, design unchanged, 9_eco is a copy of 8_route"
    exit
}

# STATE BEFORE THE REPAIR
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

remove_fillers
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# REPAIR
# Only the checks that fail are repaired, because a setup repair with no
# endpoint missing still resized some 250 cells. The repair runs on the
# global-route estimates, as at the route stage. On the extracted annotation,
# hold repair padded far more endpoints than missed (333 buffers where 55
# served, on a partition copy with 15 planted misses).
global_route -start_incremental
estimate_parasitics -global_routing
if {[dict get $violations slew] + [dict get $violations capacitance] + [dict get $violations fanout] > 0} {
    repair_design
}
if {[dict get $violations setup] > 0} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[dict get $violations hold] > 0} {
    repair_timing -hold -hold_margin $hold_margin
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move. The others are set back to placed afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# CHANGED NETS
# A net is routed anew where its pins changed or where one of its cells is
# new, resized or moved. Its old wire goes first, so that the router does not
# keep a stub that no longer reaches the pins.
set changed [dict create]
set new_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells_before $name]} {
        incr new_cells
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        incr resized_cells
    } elseif {[dict get $cells_before $name] ne $state} {
        incr moved_cells
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
        dict set changed $name $net
    }
}
set removed_cells [expr {[dict size $cells_before] + $new_cells - [llength [$block getInsts]]}]
puts "9_eco: $new_cells cells added, $removed_cells removed, $resized_cells resized, $moved_cells moved, [dict size $changed] nets to route again"
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ROUTING
global_route -end_incremental
detailed_route -output_drc $build/reports/9_eco.drc.rpt -verbose 1
check_antennas
set drc [open $build/reports/9_eco.drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$markers > 0} {
    error "detailed route left $markers violations, see $build/reports/9_eco.drc.rpt"
}

# FILL
filler_placement $fill_masters
global_connect
check_placement
check_supplies

save_stage 9_eco

# REPAIRED TIMING
annotate_corners $build/reports/9_eco.spef
report_corners 9_eco
set violations [count_violations]
puts "9_eco: design repaired, [tcl::mathop::+ {*}[dict values $violations]] violations left"
