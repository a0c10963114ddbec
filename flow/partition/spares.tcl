# SPARE GROUPS
# One group on each lane's CORDIC, MAC, and ALU with its register bank, one
# on the local memory's control, three along the port edge, and the rest
# where the logic is farthest from them.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set spare_points {}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach {unit pattern} [list \
        cordic "^u_lane$lane\[./\]u_cordic\[./\]" \
        mac    "^u_lane$lane\[./\]u_mac\[./\]" \
        alu    "^u_lane$lane\[./\]u_(alu|regbank)\[./\]"] {
        lappend spare_points lane${lane}_$unit {*}[cell_centroid $pattern]
    }
}
lappend spare_points local_mem {*}[cell_centroid {^u_local_mem[./]}]
foreach {name share} {port1 0.1667 port2 0.5 port3 0.8333} {
    lappend spare_points $name [expr {$die_width - $spare_port_inset}] [expr {$die_height * $share}]
}

place_spares $spare_points $spare_reach_groups $spare_reach_limit
