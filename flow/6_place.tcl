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

# PORT BUFFERS AT THEIR PINS
# A level whose setting asks for it puts every buffer on a port's net at that
# port's pin, clamped into the core, and the detailed placement legalises
# them there. The hand-off timing model is written on the routed level, and a
# buffer that timing-driven placement leaves tens of microns inside the edge
# gives the model's boundary arcs a long wire whose delay the chip's timer
# reads differently from the routed timing: at the top, bundle_in hold came
# out several picoseconds optimistic. Done before the spares are placed, so
# that no spare group takes the sites at the pins. The buffers are kept from
# later repair, which at 1 GHz removed the one on m_axis_tready and left the
# port on logic.
if {$port_buffers_at_pins} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$inst isFixed] || [$master getType] ne "CORE" || ![string match BUF* [$master getName]]} {
                continue
            }
            set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            $inst setDoNotTouch 1
            incr moved
        }
    }
    puts "port buffers: $moved moved to their pins"
}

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
