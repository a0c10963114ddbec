# Each stack of four shared macros gets a branch of its own: a strong buffer
# halfway between its two pairs and one between the facing clock pins of each
# pair, so that the four paths are equal. The branch hangs on the free running
# tree, with delay cells ahead of it, to lead the mean register arrival by the
# planned amount at the fast corner, where the 50 ps macro hold is tightest.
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

proc stack_arrivals {stack corner} {
    global branches
    lmap pin [lindex [dict get $branches $stack] 1] {
        pin_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] $corner
    }
}

proc average {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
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

# BRANCH PER STACK
set dbu [$block getDefUnits]
set branches {}
foreach {stack slices} $macro_stacks {
    set pins {}
    set entries {}
    set x_sum 0
    set y_sum 0
    foreach macro $macros {
        regexp $macro_pattern [$macro getName] -> bank slice
        if {$slice in $slices} {
            set entry [dict get $macro_clock_entries [$macro getName]]
            lassign [$entry getAvgXY] found x y
            lappend pins [$macro findITerm $macro_clock_pin]
            lappend entries $entry
            incr x_sum $x
            incr y_sum $y
        }
    }
    set centre_x [expr {$x_sum / [llength $entries]}]
    set centre_y [expr {$y_sum / [llength $entries]}]

    set nearest {}
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $centre_x) + abs($driver_y - $centre_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $driver
            set best $distance
        }
    }
    set tap [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $macro_clock_levels} {incr level} {
        set above [[[$tap getFirstOutput] getInst] findITerm A]
        if {$above eq "NULL"} {
            break
        }
        set tap [$above getNet]
    }

    foreach entry $entries {
        $entry connect $tap
    }
    set names [lmap entry $entries {string cat [[$entry getInst] getName] / [[$entry getMTerm] getName]}]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $names] \
        -buffer_name clkbuf_macro_$stack -net_name clknet_macro_$stack
    set buffer [[[[lindex $entries 0] getNet] getFirstOutput] getInst]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED

    foreach slice $slices {
        set pair_pins {}
        set pair_names {}
        foreach pin $pins entry $entries name $names {
            regexp $macro_pattern [[$pin getInst] getName] -> bank pin_slice
            if {$pin_slice == $slice} {
                lappend pair_pins $entry
                lappend pair_names $name
            }
        }
        insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pair_names] \
            -buffer_name clkbuf_macro_slice$slice -net_name clknet_macro_slice$slice
        set pair_x 0
        set pair_y 0
        foreach pin $pair_pins {
            lassign [$pin getAvgXY] found x y
            incr pair_x $x
            incr pair_y $y
        }
        set pair_buffer [[[[lindex $pair_pins 0] getNet] getFirstOutput] getInst]
        $pair_buffer setLocation [expr {$pair_x / 2}] [expr {$pair_y / 2}]
        $pair_buffer setPlacementStatus PLACED
    }
    dict set branches $stack [list $buffer $pins]
    puts [format "stack %s: buffer at %.2f %.2f um, nearest leaf %s" $stack \
        [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [$nearest getName]]
}

# DELAY TO THE PLANNED LEAD
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $timing_corners {
    set mean($corner) [lindex [mean_register_arrival $corner] 0]
}

proc lead_at {stack corner} {
    global mean
    expr {$mean($corner) - [average [stack_arrivals $stack $corner]]}
}

# Every tap from the one found above up to a few levels higher is tried with
# none to a few delay cells of each kind, and the branch is left on the
# combination that comes nearest the planned lead.
dict for {stack branch} $branches {
    set buffer [lindex $branch 0]
    set input [$buffer findITerm A]
    set taps {}
    set net [$input getNet]
    for {set level 0} {$level <= $macro_clock_climb} {incr level} {
        lappend taps $net
        set above [[[$net getFirstOutput] getInst] findITerm A]
        if {$above eq "NULL"} {
            break
        }
        set net [$above getNet]
    }

    set best {}
    foreach tap $taps {
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
        set error [expr {abs([lead_at $stack fast] - $macro_clock_lead)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $tap {} 0]
        }
        foreach cell $macro_clock_delay_cells {
            set chain {}
            for {set delays 1} {$delays <= $macro_clock_max_delays} {incr delays} {
                insert_buffer -buffer_cell $cell -load_pins [get_pins [$buffer getName]/A] \
                    -buffer_name clkdelay_macro_$stack -net_name clknet_macro_${stack}_delay
                set delay [[[$input getNet] getFirstOutput] getInst]
                $delay setLocation {*}[$buffer getLocation]
                $delay setPlacementStatus PLACED
                lappend chain $delay [$input getNet]
                estimate_parasitics -placement
                set error [expr {abs([lead_at $stack fast] - $macro_clock_lead)}]
                if {$error < [lindex $best 0]} {
                    set best [list $error $tap $cell $delays]
                }
            }
            $input disconnect
            $input connect $tap
            foreach {delay delay_net} $chain {
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
            }
        }
    }

    lassign $best error tap cell delays
    $input disconnect
    $input connect $tap
    for {set count 0} {$count < $delays} {incr count} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$buffer getName]/A] \
            -buffer_name clkdelay_macro_$stack -net_name clknet_macro_${stack}_delay
        set delay [[[$input getNet] getFirstOutput] getInst]
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    set lead [lead_at $stack fast]
    set tap [$tap getName]
    if {abs($lead - $macro_clock_lead) > $macro_clock_tolerance} {
        error [format "stack %s leads by %.1f ps at the fast corner, outside %d +- %d ps" \
            $stack $lead $macro_clock_lead $macro_clock_tolerance]
    }
    foreach corner $timing_corners {
        set arrivals [stack_arrivals $stack $corner]
        puts [format "stack %s, %s corner: fed from %s through %d %s, lead %.1f ps, spread %.1f ps" \
            $stack $corner $tap $delays $cell \
            [expr {$mean($corner) - [average $arrivals]}] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
}
