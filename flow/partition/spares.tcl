# SPARE GROUPS
# Three groups on each lane's ALU (its logic, and two on its result register),
# one on its MAC and one on its CORDIC, one in each macro pin channel of the
# local memory, four along the port edge, and the rest where the logic is
# farthest from them. The result register's second group keeps a patch of
# ECO 1's size within reach where two lanes' result registers lie close
# together and share the groups between them.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set spare_points {}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach {unit pattern} [list \
        alu    "^u_lane$lane\[./\]u_alu\[./\]" \
        result "^u_lane$lane\[./\]u_alu\[./\]result" \
        patch  "^u_lane$lane\[./\]u_alu\[./\]result" \
        mac    "^u_lane$lane\[./\]u_mac\[./\]" \
        cordic "^u_lane$lane\[./\]u_cordic\[./\]"] {
        lappend spare_points lane${lane}_$unit {*}[cell_centroid $pattern]
    }
}

# Each pair of local macros faces a pin channel, between bank 0's east edge
# and bank 1's west edge of the same half.
set channel_edges {}
foreach inst [$block getInsts] {
    if {[regexp $macro_pattern [$inst getName] -> bank half]} {
        set box [$inst getBBox]
        dict set channel_edges $half $bank [expr {$bank == 0 ? [$box xMax] : [$box xMin]}]
        dict set channel_edges $half y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
}
foreach half {0 1} {
    set edges [dict get $channel_edges $half]
    lappend spare_points local_mem$half \
        [expr {([dict get $edges 0] + [dict get $edges 1]) / 2.0 / $dbu}] [expr {[dict get $edges y] / $dbu}]
}

foreach {name share} {port1 0.125 port2 0.375 port3 0.625 port4 0.875} {
    lappend spare_points $name [expr {$die_width - $spare_port_inset}] [expr {$die_height * $share}]
}

place_spares $spare_points $spare_reach_groups
