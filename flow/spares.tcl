# SPARE GROUP
# Kind, master and count. The low tie comes first and holds every spare
# input. A fix takes a high level from an inverter left on the tie, since a
# high tie that only then drives a net is read as an added cell.
set spare_kinds {
    tie   TIELOx1_ASAP7_75t_R  1
    inv   INVx2_ASAP7_75t_R    2
    buf2  BUFx2_ASAP7_75t_R    2
    buf4  BUFx4_ASAP7_75t_R    1
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    and2  AND2x2_ASAP7_75t_R   1
    or2   OR2x2_ASAP7_75t_R    3
    xor2  XOR2x2_ASAP7_75t_R   1
    ao22  AO22x1_ASAP7_75t_R   1
    nand3 NAND3x1_ASAP7_75t_R  1
    nor3  NOR3x1_ASAP7_75t_R   1
    and4  AND4x1_ASAP7_75t_R   2
    dff   DFFHQNx1_ASAP7_75t_R 1
}

# FREE SITES
# Each row's occupied spans, in database units, from the cells that stay
# where they are (taps, macros, spares) and the hard placement blockages.
# The logic is still movable here, and the detailed placement moves it
# off the spares afterwards.
proc spare_rows {} {
    set block [ord::get_db_block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            lappend fixed [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend fixed [$blockage getBBox]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans {}
        foreach other $fixed {
            if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
                && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
                lappend spans [list [$other xMin] [$other xMax]]
            }
        }
        lappend rows [dict create row $row x0 [$box xMin] x1 [$box xMax] y [$box yMin] \
            height [expr {[$box yMax] - [$box yMin]}] spans $spans]
    }
    return $rows
}

# Nearest free place for a cell of the given width to a point, as
# {distance row_index x}, all in database units.
proc spare_nearest {rows width x y} {
    set best {}
    set index 0
    foreach entry $rows {
        set row_distance [expr {abs([dict get $entry y] + [dict get $entry height] / 2 - $y)}]
        if {$best ne "" && $row_distance >= [lindex $best 0]} {
            incr index
            continue
        }
        set site [[[dict get $entry row] getSite] getWidth]
        set x0 [dict get $entry x0]
        set x1 [dict get $entry x1]
        set wanted [expr {$x0 + round(($x - $width / 2 - $x0) / double($site)) * $site}]
        set candidates [list [expr {min(max($wanted, $x0), $x1 - $width)}]]
        foreach span [dict get $entry spans] {
            set left [expr {$x0 + (([lindex $span 0] - $width - $x0) / $site) * $site}]
            set right [expr {$x0 + (([lindex $span 1] - $x0 + $site - 1) / $site) * $site}]
            lappend candidates $left $right
        }
        foreach start $candidates {
            if {$start < $x0 || $start + $width > $x1} {
                continue
            }
            set clear 1
            foreach span [dict get $entry spans] {
                if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            set distance [expr {$row_distance + abs($start + $width / 2 - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $start]
            }
        }
        incr index
    }
    return $best
}

# GROUP PLACEMENT
# Creates one group at a point in microns, places each cell on the free
# sites nearest to it, ties every spare input to the group's tie and fixes
# the cells. Returns the rows with the new cells' spans added.
proc place_spare_group {rows group x_um y_um} {
    global spare_kinds
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    set inputs {}
    foreach {kind master_name count} $spare_kinds {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name is not in the libraries"
        }
        for {set n 1} {$n <= $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$n]
            set place [spare_nearest $rows [$master getWidth] $x $y]
            if {$place eq ""} {
                error "no free site for spare_${group}_${kind}_$n"
            }
            lassign $place distance index start
            set entry [lindex $rows $index]
            set row [dict get $entry row]
            $inst setOrient [$row getOrient]
            $inst setLocation $start [dict get $entry y]
            $inst setPlacementStatus FIRM
            dict lappend entry spans [list $start [expr {$start + [$master getWidth]}]]
            lset rows $index $entry
            foreach mterm [$master getMTerms] {
                set type [$mterm getSigType]
                if {$type ne "SIGNAL" && $type ne "CLOCK"} {
                    continue
                }
                if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            if {$kind ne "dff"} {
                $inst setDoNotTouch 1
            }
        }
    }
    $tie_net setDoNotTouch 1
    return $rows
}

# REACH GROUPS
# Each further group goes where the logic cell farthest from every group so
# far lies. Returns the group points with the new ones appended, and the
# largest distance left, in microns.
proc spare_reach_groups {points count} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells {}
    set names {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend cells [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend names [$inst getName]
    }
    set nearest [lrepeat [expr {[llength $cells] / 2}] 1e9]
    set measured 0
    for {set added 0} {$added <= $count} {incr added} {
        foreach {group gx gy} [lrange $points [expr {$measured * 3}] end] {
            set index 0
            foreach {cx cy} $cells {
                set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
                if {$distance < [lindex $nearest $index]} {
                    lset nearest $index $distance
                }
                incr index
            }
        }
        set measured [expr {[llength $points] / 3}]
        set farthest 0
        set far_index 0
        set index 0
        foreach distance $nearest {
            if {$distance > $farthest} {
                set farthest $distance
                set far_index $index
            }
            incr index
        }
        if {$added < $count} {
            lappend points reach[expr {$added + 1}] {*}[lrange $cells [expr {$far_index * 2}] [expr {$far_index * 2 + 1}]]
        }
    }
    set far_cell [format "%s at %.1f %.1f" [lindex $names $far_index] {*}[lrange $cells [expr {$far_index * 2}] [expr {$far_index * 2 + 1}]]]
    return [list $points $farthest $far_cell]
}

# Centroid in microns of the movable cells whose names match a pattern.
proc cell_centroid {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![regexp $pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "no cell matches $pattern"
    }
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# All groups of a level, from a list of name, x and y, with the reach groups
# added. The reach printed here is from the global placement, in which some
# cells still stand over macros and blocks.
proc place_spares {points reach_count} {
    lassign [spare_reach_groups $points $reach_count] points farthest far_cell
    set rows [spare_rows]
    foreach {group x y} $points {
        set rows [place_spare_group $rows $group $x $y]
        puts [format "spares: group %-14s at %7.2f %7.2f" $group $x $y]
    }
    puts [format "spares: %d groups, before legalization the farthest logic cell is %.1f um from a group, %s" \
        [expr {[llength $points] / 3}] $farthest $far_cell]
}

# Reach after the detailed placement, measured from each group's tie.
proc check_spare_reach {reach_limit} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set points {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(.*)_tie_1$} [$inst getName] -> group]} {
            set box [$inst getBBox]
            lappend points $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    lassign [spare_reach_groups $points 0] points farthest far_cell
    puts [format "spares: %d groups, farthest logic cell %.1f um from a group (limit %.0f um), %s" \
        [expr {[llength $points] / 3}] $farthest $reach_limit $far_cell]
    if {$farthest > $reach_limit} {
        error "spare groups leave a logic cell [format %.1f $farthest] um away"
    }
}
