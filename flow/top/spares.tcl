# SPARE GROUPS
# Two groups across the spine in each of seven bands, which hold the transport,
# the crossbar, the shared memory's control and the stream engines, one on
# the ring node and one in the channel's mouth by the west pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set partition_width [expr {[[[ord::get_db] findMaster vla_partition] getWidth] / double($dbu)}]
set spine_width [expr {$die_width - 2 * $partition_width}]

set spare_points {}
for {set band 0} {$band < $spare_spine_bands} {incr band} {
    set y [expr {($band + 0.5) * $die_height / $spare_spine_bands}]
    lappend spare_points spine${band}_west [expr {$partition_width + $spine_width / 4}] $y
    lappend spare_points spine${band}_east [expr {$partition_width + 3 * $spine_width / 4}] $y
}
lappend spare_points ring {*}[cell_centroid {^u_ring_node[./]}]
lappend spare_points mouth $spare_mouth_inset [expr {$die_height / 2}]

place_spares $spare_points $spare_reach_groups
