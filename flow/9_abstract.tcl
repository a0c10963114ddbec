source flow/load.tcl
load_design 9_eco

# The top routes over the partition on M7 alone, so every routing layer of
# the partition is blocked in full. Its signal pins and the M6 supply pins
# stay open.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
foreach name $abstract_blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
# SUPPLY PINS
# The grid leaves pin shapes on M1, M2 and M5 where its rails and straps meet
# the edge. The top joins the partition on its M6 straps alone, so only those
# stay pins in the view.
set pin_layer [$tech findLayer $supply_pin_layer]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set kept {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $pin_layer} {
                lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
    foreach shape $kept {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $pin_layer {*}$shape
        $pin setPlacementStatus FIRM
    }
    puts "$net: [llength $kept] pin shapes on $supply_pin_layer"
}

write_abstract_lef -bloat_occupied_layers $build/$design_top.lef
