set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PARTITIONS
# Each copy sits in a corner of the die with its outer edge on the boundary
# and its port edge on the spine.
foreach {name placement} $partitions {
    lassign $placement orient side end
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no partition $name"
    }
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$side eq "left" ? 0.0 : $die_width - $width}]
    set y [expr {$end eq "bottom" ? 0.0 : $die_height - $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
set spine_west $width
set spine_east [expr {$die_width - $width}]
set channel_south $height
set channel_north [expr {$die_height - $height}]
puts [format "spine %.3f um wide, channel %.3f um high" [expr {$spine_east - $spine_west}] \
    [expr {$channel_north - $channel_south}]]

# KEEP-OUT
set east [expr {$die_width / 2 - $keepout_offset}]
set centre [expr {$die_height * (1 - $keepout_depth)}]
set keepout [list [expr {$east - $keepout_size}] [expr {$centre - $keepout_size / 2}] \
    $east [expr {$centre + $keepout_size / 2}]]
create_blockage -region $keepout
set tech [ord::get_db_tech]
foreach name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}[lmap value $keepout {
        expr {round($value * $dbu)}
    }]
}

# Rows through the keep-out are cut, so that no tap or rail lands in it.
set keepout_west [expr {round([lindex $keepout 0] * $dbu)}]
set keepout_east [expr {round([lindex $keepout 2] * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round([lindex $keepout 1] * $dbu) || [$box yMin] >= round([lindex $keepout 3] * $dbu)} {
        continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] x y
    set west_sites [expr {($keepout_west - $x) / $step}]
    set east_start [expr {($keepout_east - $x + $step - 1) / $step}]
    set count [$row getSiteCount]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    odb::dbRow_create $block ${name}_east $site [expr {$x + $east_start * $step}] $y $orient HORIZONTAL \
        [expr {$count - $east_start}] $spacing
}

# SHARED MACROS
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [dict exists $partitions [$inst getName]]} {
        continue
    }
    if {![regexp $macro_pattern [$inst getName] -> bank slice]} {
        error "macro [$inst getName] has no place in the floorplan"
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    set east_macro [snap [expr {$spine_east - $macro_edge_gap - $width}] $macro_x_grid]
    if {$bank == 1} {
        set x $east_macro
        set orient R0
    } else {
        set x [snap [expr {$east_macro - $macro_channel - $width}] $macro_x_grid]
        set orient MY
    }

    # The pair of the lower slice lies nearer the centre of the die. Each
    # macro moves away from the centre until its pins lie on the M4 tracks.
    set pair [expr {$slice % 2}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        }
    }
    set pin_offset [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu - $m4_track_offset}]
    if {$slice < 2} {
        set y [expr {$channel_north + $pair * ($height + $macro_pair_gap)}]
        set y [expr {ceil(($y + $pin_offset) / 0.048 - 1e-6) * 0.048 - $pin_offset}]
    } else {
        set y [expr {$channel_south - ($pair + 1) * $height - $pair * $macro_pair_gap}]
        set y [expr {floor(($y + $pin_offset) / 0.048 + 1e-6) * 0.048 - $pin_offset}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 8} {
    error "expected eight shared macros, found $placed"
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set halo [expr {round([lindex $macro_halo 0] * $dbu)}]
    if {[[$inst getMaster] isBlock] && [$box xMin] - $halo < $keepout_east && [$box xMax] + $halo > $keepout_west
        && [$box yMin] - $halo < round([lindex $keepout 3] * $dbu) && [$box yMax] + $halo > round([lindex $keepout 1] * $dbu)} {
        error "macro [$inst getName] reaches into the keep-out"
    }
}
check_macro_pins_on_tracks

# PINS
set regions [dict create \
    top [list top $spine_west $spine_east] \
    bottom [list bottom $spine_west $spine_east] \
    left [list left $channel_south $channel_north]]
set groups [group_ports $pin_groups]
foreach {group patterns edge} $pin_groups {
    lassign [dict get $regions $edge] side low high
    set_io_pin_constraint -pin_names [dict get $groups $group] -region $side:$low-$high
}

# The M5 to M7 straps of the grid run out to the die edge, VDD and VSS
# alternating at half their pitch. Pins on the same layer beside a strap end
# break its spacing, so each edge keeps its pins clear of the straps that
# meet it.
set exclusions {}
foreach {sides offset pitch width} [list {top bottom} $m5_offset $m5_pitch $m5_width \
        {top bottom} $m7_offset $m7_pitch $m7_width {left} $m6_offset $m6_pitch $m6_width] {
    set reach [expr {$width / 2 + $pin_strap_clearance}]
    for {set centre [expr {fmod($offset, $pitch / 2)}]} {$centre < $die_width} {set centre [expr {$centre + $pitch / 2}]} {
        foreach side $sides {
            lappend exclusions -exclude [format "%s:%.3f-%.3f" $side [expr {max(0.0, $centre - $reach)}] \
                [expr {min($die_width, $centre + $reach)}]]
        }
    }
}
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
    -min_distance $pin_spacing -min_distance_in_tracks {*}$exclusions
