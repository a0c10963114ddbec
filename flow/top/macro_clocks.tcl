# Each shared macro is fed through a strong buffer of its own beside its
# clock pin, from a net a few levels above the nearest leaf of the free
# running register tree. Its own buffer and the wire to it take less than
# the levels skipped, so the macro sees its edge a little ahead of the
# registers that drive it, which helps its 50 ps hold at the fast corner.
# Leaves behind a clock gate or at a partition's clock pin are passed over.
proc free_running {inst} {
    global block clock_port
    set root_net [[$block findBTerm $clock_port] getNet]
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
        if {$net eq $root_net} {
            return 1
        }
        set inst [[$net getFirstOutput] getInst]
    }
}

set leaf_drivers {}
foreach pin [all_registers -clock $clock_port -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
        continue
    }
    set driver [[[$block findNet [get_full_name [get_nets -of_objects $pin]]] getFirstOutput] getInst]
    if {$driver ni $leaf_drivers && [free_running $driver]} {
        lappend leaf_drivers $driver
    }
}

foreach macro $macros {
    set name [$macro getName]
    lassign [[$macro findITerm $macro_clock_pin] getAvgXY] found x y
    set nearest {}
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $driver
            set best $distance
        }
    }
    set parent_net [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $macro_clock_levels} {incr level} {
        set above [[[$parent_net getFirstOutput] getInst] findITerm A]
        if {$above eq "NULL"} {
            break
        }
        set parent_net [$above getNet]
    }
    [$macro findITerm $macro_clock_pin] connect $parent_net
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $name/$macro_clock_pin] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts [format "macro %s clocked from %s, above %s at %.1f um" $name [$parent_net getName] \
        [$nearest getName] [expr {$best / double([$block getDefUnits])}]]
}
