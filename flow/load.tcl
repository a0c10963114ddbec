set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/settings/$level.tcl
if {[info exists ::env(CORNER)]} {
    set corner_tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
}
set_thread_count $::env(THREADS)
file mkdir $build/reports

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach lef $block_lefs {
    read_lef $lef
}

# A stage that repairs setup and hold together sets timing_corners before it
# sources this file. Every other session reads one corner.
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    set corner_reads {}
    foreach corner $timing_corners {
        lappend corner_reads [list -corner $corner] [dict get {slow SS typical TT fast FF} $corner]
    }
} else {
    set corner_reads [list {} $corner_tag]
}

# A hardened block's view is read for each corner from its own file, since a
# slow view at the fast corner hides hold misses on the block's outputs.
# The kit holds a second, later SIMPLE library for RVT at the fast corner.
# The platform and synthesis use the earlier one, so only the first by date
# is read. The macro has a typical view alone, which serves every corner.
foreach {corner_option tag} $corner_reads {
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]]
            read_liberty {*}$corner_option [lindex $libs 0]
        }
    }
    foreach master $macro_masters {
        read_liberty {*}$corner_option $platform/lib/NLDM/$master.lib
    }
    foreach lib $block_libs {
        read_liberty {*}$corner_option [string map [list CORNER [dict get {SS slow TT typical FF fast} $tag]] $lib]
    }
}

# DESIGN AND CONSTRAINTS
proc load_design {from} {
    global build design_top signal_layers clock_layers
    if {$from eq "netlist"} {
        read_verilog $::env(NETLIST)
        link_design $design_top
    } else {
        read_db $build/$from.odb
        set_routing_layers -signal $signal_layers -clock $clock_layers
    }
    if {[info exists ::placement_padding]} {
        foreach {pattern left right} $::placement_padding {
            set_placement_padding -masters [get_lib_cells $pattern] -left $left -right $right
        }
    }
}

# A query that matches nothing only warns in the timer, so the SDC is read
# with its queries counted, and the run stops if any came back empty.
proc read_constraints {} {
    global platform dont_use
    set ::unmatched {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::plain_QUERY {*}$args]
            if {$found eq "" && "-quiet" ni $args} {
                lappend ::unmatched "QUERY $args"
            }
            return $found
        }]
    }
    read_sdc $::env(SDC)
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    if {[llength $::unmatched] > 0} {
        foreach line $::unmatched {
            puts "constraint matches nothing: $line"
        }
        error "[llength $::unmatched] constraint queries match nothing in $::env(SDC)"
    }

    source $platform/setRC.tcl
    set_dont_use $dont_use
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

proc report_stage {name} {
    global build
    set report $build/reports/$name.rpt
    report_worst_slack -max -digits 1 > $report
    report_tns -max -digits 1 >> $report
    report_design_area >> $report
    puts [read [open $report]]
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 >> $report
}

# FLOORPLAN HELPERS
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# Ports by pin group, from a list of group, name patterns and place. Every
# port must fall in a group.
proc group_ports {pin_groups} {
    set groups {}
    foreach {group patterns place} $pin_groups {
        dict set groups $group {}
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set owner {}
        foreach {group patterns place} $pin_groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set owner $group
                }
            }
        }
        if {$owner eq ""} {
            error "port $name belongs to no pin group"
        }
        dict lappend groups $owner $name
    }
    return $groups
}

# RUN CHECKS
proc check_constrained {} {
    global build
    if {![check_setup -unconstrained_endpoints -verbose > $build/reports/unconstrained.rpt]} {
        error "unconstrained endpoints, see $build/reports/unconstrained.rpt"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        set grid [[ord::get_db_tech] getManufacturingGrid]
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            error "macro $name is off the manufacturing grid"
        }
    }
    puts "[llength $macros] macros fixed, inside the die, on the grid and apart"
}

proc check_macro_pins_on_tracks {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [lindex [[$iterm getMTerm] getMPins] 0]
            set layer [[lindex [$pin getGeometry] 0] getTechLayer]
            set box [$iterm getBBox]
            set center [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [[$block findTrackGrid $layer] getGridPatternY 0]
            if {[$layer getDirection] eq "HORIZONTAL" && ($center - [lindex $tracks 0]) % [lindex $tracks 2] != 0} {
                error "pin [$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
            }
        }
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
