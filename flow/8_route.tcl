set timing_corners {slow fast}
source flow/load.tcl
source flow/$level_dir/report.tcl
load_design 7_cts
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# CLOCK PINS OF HARDENED BLOCKS
# The tree's nets carry a rule of double spacing. The west partitions' port
# edge lies 18 nm inside a column of the global router's cells, which then
# has no room across the edge for such a wire, and the router reached their
# clock pins from the channel and back down the edge, some 235 um round, with
# that demand in the channel's mouth. Nets that end on a partition's pin take
# the default rule, as the detailed router tapers them to it at the pin
# anyway. The memory macros keep the rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [$master getName] ni $macro_masters} {
            $net setNonDefaultRule NULL
            puts "[$net getName]: default rule, ends on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            break
        }
    }
}

# GLOBAL ROUTE
# A repair is followed by a new global route of every net, because an
# incremental route of the touched nets leaves overflow where the new cells
# stand. The earlier route's congestion markers and report go first, so that
# the report holds only what the last route, from which detailed routing
# runs, leaves over. The router writes no report when it leaves no marker,
# and the stage then says so in the report's place. The router's rounds
# against overflow are given as a number, so that they do not end early
# where the last rounds gain little and a few tracks are still over.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {[info exists route_layer_adjustments]} {
    dict for {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc route_globally {} {
    global build
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    file delete $build/reports/8_route.congestion.rpt
    global_route -congestion_iterations 100 -congestion_report_file $build/reports/8_route.congestion.rpt -verbose
    if {![file exists $build/reports/8_route.congestion.rpt]} {
        set report [open $build/reports/8_route.congestion.rpt w]
        puts $report "no congestion marker: the last global route left no gcell edge over the adjusted capacity"
        close $report
    }
}

route_globally
estimate_parasitics -global_routing
report_corners 8_route.global

# GLOBAL ROUTE REPAIR
# The routes change little after placement, so repair runs only where the
# global routes missed a corner.
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    route_globally
    estimate_parasitics -global_routing
    report_corners 8_route.repair
}

# ANTENNAS
# The technology LEF of the kit has no antenna rules, so the check has
# nothing to find and no diodes are placed.
check_antennas

# DETAILED ROUTE
detailed_route -output_drc $build/reports/8_route.drc.rpt -verbose 1
check_antennas

# FILL
# Plain fillers alone. Decap cells placed after routing can break spacing to
# the wires on M1.
filler_placement $fill_masters
global_connect
check_placement
check_supplies

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/$extraction_rules -for_timing

# HOLD AGAINST THE EXTRACTION
# The estimates give a short data wire about twice its extracted delay, so a
# hold path repaired to the margin before routing can come out several ps
# under it. A level that sets extracted_hold_margin has such paths repaired
# once more on the extracted parasitics. Every wire is then taken up and the
# design routed again, because an incremental route of the touched nets
# leaves overflow where the new cells stand.
if {[info exists extracted_hold_margin] && [worst_slack -min] < $extracted_hold_margin} {
    remove_fillers
    repair_timing -hold -hold_margin $extracted_hold_margin
    detailed_placement
    check_placement
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_globally
    detailed_route -output_drc $build/reports/8_route.drc.rpt -verbose 1
    check_antennas
    filler_placement $fill_masters
    global_connect
    check_placement
    check_supplies
    extract_parasitics -ext_model_file $platform/$extraction_rules -for_timing
}

save_stage 8_route
write_def $build/final.def
report_corners 8_route
