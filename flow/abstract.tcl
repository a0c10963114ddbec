source flow/load.tcl
load_design 6_place

# The top routes over the partition on M7 alone. The placed design has no
# signal wires yet, so every routing layer of the partition is blocked in
# full before the abstract is written.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
foreach name $abstract_blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $build/$design_top.lef
