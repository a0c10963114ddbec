source flow/load.tcl
load_design 5_scan_stitch
read_constraints

# PORT BUFFERS
buffer_ports

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# TEST SIGNAL TREES
# Both modes hold scan_en and test_mode constant, and repair leaves the nets
# of constant ports unbuffered, so their trees are built with the case
# analysis lifted and the constraints are then read again.
unset_case_analysis [get_ports $test_ports]
estimate_parasitics -placement
repair_design
read_constraints

# SPARE CELLS
# Placed and fixed after the chains and the test trees, so that neither takes
# one, and before the detailed placement, which moves the logic off them.
source flow/spares.tcl
source flow/$level_dir/spares.tcl

detailed_placement
improve_placement
check_placement
check_spare_reach $spare_reach_limit

# CHECKS
global_connect
check_supplies
check_macros
check_constrained

estimate_parasitics -placement
report_stage 6_place
save_stage 6_place

# SPARE STATUS
# The DEF writes FIRM as FIXED and holds no dont_touch, so both are listed
# here for the floorplan check.
set status [open $build/reports/6_place.spares w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        puts $status "cell [$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]"
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_tie [$net getName]]} {
        puts $status "net [$net getName] [$net isDoNotTouch]"
    }
}
close $status
