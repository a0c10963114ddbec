set timing_corners {slow fast}
source flow/load.tcl
source flow/$level_dir/report.tcl
load_design 7_cts
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/8_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 8_route.global

# GLOBAL ROUTE REPAIR
# The routes change little after placement, so repair runs only where the
# global routes missed a corner.
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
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

save_stage 8_route
write_def $build/final.def

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/$extraction_rules -for_timing
report_corners 8_route
