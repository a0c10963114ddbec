set timing_corners {slow fast}
source flow/load.tcl
source flow/$level_dir/report.tcl
load_design 6_place
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder puts the macros on a tree of their own, apart from the
# registers that drive them. Their clock pins are taken off before the tree
# is built and fed from its root afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        [$inst findITerm $macro_clock_pin] disconnect
    }
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters
source flow/$level_dir/macro_clocks.tcl

# TIMING AGAINST THE TREE
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 7_cts.tree

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# CHECKS
global_connect
check_supplies
check_constrained

estimate_parasitics -placement
report_corners 7_cts
save_stage 7_cts
