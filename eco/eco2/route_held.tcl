# ROUTING WITH EVERY OTHER NET HELD
# A scratch session from the patched DEF, whose changed nets have no wires.
# Every other routed net becomes a special net with its shapes as special
# wires, so the router can neither move nor rip it, and only the changed nets
# are routed. The changed nets' wiring is then spliced into the patched DEF
# by eco/eco2/splice_nets.py, so every held net keeps its start wiring exactly.
source flow/load.tcl
read_def $::env(OPEN_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $list]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2 route: changed net $name is not in $::env(OPEN_DEF)"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco2 route: changed net $name still has wires"
    }
    dict set changed $name $net
}
close $list
if {[dict size $changed] == 0} {
    error "eco2 route: no changed nets in $::env(CHANGED_NETS)"
}

# A via's shape is its outline; its origin lies that far from the outline's
# lower left corner.
proc via_origin {shape via} {
    set box [$via getBBox]
    list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]
}

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set boxes {}
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend boxes [list via $via {*}[via_origin $shape $via]]
        } else {
            lappend boxes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        if {[lindex $box 0] eq "via"} {
            odb::dbSBox_create $swire [lindex $box 1] [lindex $box 2] [lindex $box 3] NONE
        } else {
            odb::dbSBox_create $swire {*}[lrange $box 1 end] NONE
        }
        incr shapes
    }
    incr held
}
puts "eco2 route: $held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

# The partition's own global-route settings, as in its route stage.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {[info exists route_layer_adjustments]} {
    dict for {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_report_file $build/reports/eco2.congestion.rpt -verbose
# A call that leaves violations goes on from its wires, which repeated the
# same end-of-line markers between two changed nets beside a spare's pins.
# The next call therefore starts with the wires of the changed nets that the
# markers name taken off, so the router lays them anew; up to four calls.
proc marked_nets {} {
    set drc [open $::build/reports/eco2.drc.rpt]
    set text [read $drc]
    close $drc
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        lappend names $name
    }
    list [regexp -all -line {^violation type} $text] [lsort -unique $names]
}
for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $build/reports/eco2.drc.rpt -verbose 1
    lassign [marked_nets] left names
    puts "eco2 route: detailed route call $call leaves $left violations"
    if {$left == 0} {
        break
    }
    set ripped {}
    foreach name $names {
        if {[dict exists $changed $name]} {
            set wire [[dict get $changed $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                lappend ripped $name
            }
        }
    }
    puts "eco2 route: wires of [llength $ripped] marked changed nets taken off: $ripped"
}
check_antennas
if {$left > 0} {
    error "eco2 route: detailed route left $left violations, see $build/reports/eco2.drc.rpt"
}
set unrouted {}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "eco2 route: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
}
write_def $::env(ROUTED_DEF)
puts "eco2 route: [dict size $changed] changed nets routed, no violation"
