set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set out      $::env(HANDOFF_DIR)
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# TECHNOLOGY AND LAYOUT
# The partitions come in through the abstracts of the release that is handed
# off, not through those that the settings name.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_db $::env(DATABASE)

# NETLISTS
write_verilog $out/$design_top.v
write_verilog -include_pwr_gnd $out/$design_top.pg.v

# LAYOUT FOR THE GDS
write_def $out/$design_top.def

# ABSTRACT
# Every routing layer of the level, M1 included, is blocked over the whole die,
# so the level above routes across it only on the layers over its own.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
regexp {M([0-9]+)$} $signal_layers -> highest_layer
for {set number 1} {$number <= $highest_layer} {incr number} {
    odb::dbObstruction_create $block [$tech findLayer M$number] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
puts "blocked M1 to M$highest_layer"

# SUPPLY PINS
# Only the shapes on the layer where the level above lands stay pins: the M6
# straps of the partition, and the M9 straps of the top under the chip's bumps.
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
    if {[llength $kept] == 0} {
        error "$net has no pin shape on $supply_pin_layer"
    }
    foreach shape $kept {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $pin_layer {*}$shape
        $pin setPlacementStatus FIRM
    }
    puts "$net: [llength $kept] pin shapes on $supply_pin_layer"
}

write_abstract_lef -bloat_occupied_layers $out/$design_top.lef
