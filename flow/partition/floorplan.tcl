# LOCAL MACROS
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![regexp $macro_pattern [$inst getName] -> bank half]} {
        error "macro [$inst getName] has no place in the floorplan"
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set pair_x [expr {$half * (2 * $width + $macro_channel + $macro_gap)}]
    if {$bank == 0} {
        set x [snap $pair_x $macro_x_grid]
        set orient MY
    } else {
        set x [snap [expr {$pair_x + $width + $macro_channel}] $macro_x_grid]
        set orient R0
    }
    set y [expr {$die_height - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 4} {
    error "expected four local macros, found $placed"
}
check_macro_pins_on_tracks

# Row pieces under 14 um beside a macro get no tap, so the strip between the
# macros and the port edge must be wider.
set east_space [expr {$die_width - 2 * (2 * $width + $macro_channel) - $macro_gap}]
if {$east_space < 14.0} {
    error "only [format %.2f $east_space] um between the macros and the port edge"
}

# PINS
set groups [group_ports $pin_groups]
foreach {group patterns span} $pin_groups {
    set low [expr {[lindex $span 0] * $die_height}]
    set high [expr {[lindex $span 1] * $die_height}]
    set_io_pin_constraint -pin_names [dict get $groups $group] -region $port_edge:$low-$high
}

set closed {}
foreach edge {top bottom left right} {
    if {$edge ne $port_edge} {
        lappend closed -exclude $edge:*
    }
}
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v {*}$closed \
    -min_distance $pin_spacing -min_distance_in_tracks
