set timing_corners {slow fast}
source flow/load.tcl
source flow/$level_dir/report.tcl
read_db $::env(START_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# STATE BEFORE THE FIX
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# ROUTED SLACK
# Each lane's worst setup slack at the slow corner into its result register,
# by pin, on the start database's own wires, before the fix.
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $build/reports/eco2.start.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build/reports/eco2.start.spef
}
foreach lane {0 1 2 3} {
    foreach pin {D SE SI} {
        set worst inf
        for {set bit 0} {$bit < 16} {incr bit} {
            set path [find_timing_paths -corner slow -path_delay max \
                -to [get_pins "u_lane$lane.u_alu.result\\\[$bit\\\]\$_SDFFE_PP0P_/$pin"]]
            if {$path ne ""} {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
        puts [format "eco2: before the fix, lane %d result register %-2s worst setup slack %6.1f ps (slow corner)" \
            $lane $pin $worst]
    }
}

# SIGNALS OF THE FIX
proc flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no register $name"
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "eco2: $name is a [[$inst getMaster] getName], not a scan flop with QN"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A net that carries the same value as the register's QN, found through the
# buffers and inverters behind it (an even number of inverters) and nearest
# to the given point, so that a lane takes the reset and the stall from its
# own branch of their trees.
proc nearest_copy {net point} {
    set best $net
    set best_distance inf
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        lassign $current current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set copy_inverted $inverted
            } elseif {[string match INV* $master]} {
                set copy_inverted [expr {!$inverted}]
            } else {
                continue
            }
            set copy [pin_net $inst Y]
            lappend queue [list $copy $copy_inverted]
            if {$copy_inverted} {
                continue
            }
            set here [distance [$inst getLocation] $point]
            if {$here < $best_distance} {
                set best $copy
                set best_distance $here
            }
        }
    }
    return $best
}

# CARRIES
# From the search on the start netlist: for each lane, QN of the operand
# registers' bits 15 and 14, the nets that carry the ALU's carries into bit
# 14 of A - B and of B - A, and the ALU's own decode of opcode 15, each true
# or inverse.
set carries [dict create]
set handle [open $::env(CARRIES)]
foreach line [split [string trim [read $handle]] \n] {
    dict set carries [lindex $line 0] [lrange $line 1 end]
}
close $handle

# SPARES
# A spare keeps its name, because the frozen check matches cells by name. Its
# inputs leave the group's tie, every one of them given here, and its output
# drives a new net.
set used {}
proc free_spares {group kind} {
    global block used
    set free {}
    for {set n 1} {1} {incr n} {
        set inst [$block findInst spare_${group}_${kind}_$n]
        if {$inst eq "NULL"} {
            return $free
        }
        if {$inst ni $used} {
            lappend free $inst
        }
    }
}

proc take_spare {group kind} {
    set free [free_spares $group $kind]
    if {[llength $free] == 0} {
        error "eco2: group $group has no free $kind left"
    }
    lappend ::used [lindex $free 0]
    return [lindex $free 0]
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco2: net $name exists already"
    }
    return $net
}

set roles {}
proc use_spare {lane role group kind connections} {
    set inst [take_spare $group $kind]
    set tie [[ord::get_db_block] findNet spare_${group}_tie]

    # Spares and ties are dont_touch against repair, and stay so once wired.
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        if {![dict exists $connections $pin]} {
            error "eco2: [$inst getName]/$pin has no connection in the fix"
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $tie} {
            error "eco2: [$inst getName]/$pin is not on its tie"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            error "eco2: [$inst getName]/$pin already drives [$net getName]"
        }
        if {$net ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect [dict get $connections $pin]
    }
    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend ::roles [list $lane $role [$inst getName] $group $kind]
    return $inst
}

# THE FIX
# From release 2.1, absdiff gives 0x7fff where the distance reaches 32768.
# The result register loads only when advance (t1_valid) is high, reset low
# and the opcode not zero, so the lane saturates exactly when
#   sat = !reset & t1_valid & (opcode == 15) &
#         ((!a15 & b15 & a[14:0] >= b[14:0]) | (a15 & !b15 & b[14:0] >= a[14:0]))
# and the register then loads 0x7fff. Each comparison is the carry into bit
# 15 of one of the ALU's subtractors, c15 = g14 | p14 & c14, which is taken
# one bit ahead from the carry into bit 14 and the operands' bits 14 (for
# A - B, g14 = a14 & !b14 and p14 = a14 | !b14). sat reaches the register
# through the scan multiplexer of its flops: their SE pins leave the
# scan-enable tree for se = sat | scan_en, and their SI pins take 1 (bits 14
# to 0) or 0 (bit 15) outside shift:
#   SIi' = OR2(SIi, !scan_en), SI15' = AND2(SI15, scan_en)
# In shift, scan_en is high, so SE is high and SI carries the chain as before.
# No data input of the register gets a gate, and only the carries' path to
# the SE pins is late:
#   se  = u_ab | u_ba | e
#   u   = t & x & p14 & c14                  (per subtractor, x_ab = !a15 & b15)
#   e   = t & x_ab & g14_ab | t & x_ba & g14_ba | scan_en
#   t   = (opcode == 15) & !reset & t1_valid
# Each lane's result group (A) and ALU group (B) hold the late gates: u (a
# NOR2 of !(t & x & p14) and an inverse carry, or an AND2 of t & x & p14 and
# a true one), in each group a NOR3 of u_ab, u_ba and e, and four inverters
# that drive four SE pins each. The early gates and the SI gates take the
# nearest free gates of any group.
set reset_flop [flop {reset_n$_DFF_P_}]
set advance_flop [flop {t1_valid$_SDFF_PP0_}]

set all_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_tie_1$} [$inst getName] -> group]} {
        lappend all_groups $group
    }
}

proc group_point {group} {
    [[ord::get_db_block] findInst spare_${group}_tie_1] getLocation
}

# Of the given groups with a free gate of each of the kinds, the one nearest
# to a point.
proc nearest_group {point groups kinds} {
    set best {}
    set best_distance inf
    foreach group $groups {
        set free 1
        foreach kind [lsort -unique $kinds] {
            if {[llength [free_spares $group $kind]] < [llength [lsearch -all $kinds $kind]]} {
                set free 0
            }
        }
        set here [distance [group_point $group] $point]
        if {$free && $here < $best_distance} {
            set best $group
            set best_distance $here
        }
    }
    return $best
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "eco2: net [$net getName] has no driver"
}


# An early gate, from the group with one free that is nearest to the driver
# of its first driven input, so that a chain of early gates stays together.
# SCAN_N is the group's own !scan_en.
proc early_gate {lane role kind connections} {
    set point [dict get $::lane_point $lane]
    foreach {pin net} $connections {
        if {$pin ne "Y" && $net ne "SCAN_N"} {
            set driven 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driven 1
                }
            }
            if {$driven} {
                set point [driver_point $net]
                break
            }
        }
    }
    set group [nearest_group $point $::all_groups [list $kind]]

    # An AND2 can be an AND4 with its inputs joined in pairs.
    if {$kind eq "and2"} {
        set other [nearest_group $point $::all_groups and4]
        if {$other ne "" && ($group eq "" || [distance [group_point $other] $point] < [distance [group_point $group] $point])} {
            set group $other
            set kind and4
            lappend connections C [dict get $connections A] D [dict get $connections B]
        }
    }
    if {$group eq ""} {
        error "eco2: no free $kind left for lane $lane $role"
    }
    set pins {}
    foreach {pin net} $connections {
        if {$net eq "SCAN_N"} {
            set net [scan_n_of $lane $group]
        }
        lappend pins $pin $net
    }
    use_spare $lane $role $group $kind $pins
}

# A net is buffered once, in the group nearest to its driver, so that a long
# new wire stays off the driver. Without a free buffer within reach of the
# driver the net is left as it is.
set taps [dict create]
proc tap {lane net reach} {
    if {![dict exists $::taps [$net getName]]} {
        set point [driver_point $net]
        set kind buf2
        set group [nearest_group $point $::all_groups buf2]
        set other [nearest_group $point $::all_groups buf4]
        if {$group eq "" || ($other ne "" && [distance [group_point $other] $point] < [distance [group_point $group] $point])} {
            set group $other
            set kind buf4
        }
        if {$group eq "" || [distance [group_point $group] $point] > $reach} {
            return $net
        }
        set copy [add_net eco2_lane${lane}_tap[dict size $::taps]]
        use_spare $lane tap $group $kind [list A $net Y $copy]
        dict set ::taps [$net getName] $copy
    }
    dict get $::taps [$net getName]
}

# Each group that sets scan inputs inverts scan_en once, with an INV or a
# NAND2 with its inputs joined, from the scan-enable net of the nearest scan
# flop that the fix leaves on the tree.
set scan_n_nets [dict create]
proc scan_enable_near {point} {
    set best {}
    set best_distance inf
    foreach inst $::scan_flops {
        set here [distance [$inst getLocation] $point]
        if {$here < $best_distance} {
            set best [[$inst findITerm SE] getNet]
            set best_distance $here
        }
    }
    return $best
}

proc scan_n_of {lane group} {
    if {![dict exists $::scan_n_nets $group]} {
        if {[llength [free_spares $group nand2]] == 0 && [llength [free_spares $group inv]] == 0} {
            set other [nearest_group [group_point $group] $::all_groups nand2]
            if {$other eq ""} {
                error "eco2: no free NAND2 left to invert scan_en near $group"
            }
            dict set ::scan_n_nets $group [scan_n_of $lane $other]
            return [dict get $::scan_n_nets $group]
        }
        set net [add_net eco2_${group}_scan_n]
        set scan_enable [scan_enable_near [group_point $group]]
        if {[llength [free_spares $group inv]] > 0} {
            use_spare $lane scan_n $group inv [list A $scan_enable Y $net]
        } else {
            use_spare $lane scan_n $group nand2 [list A $scan_enable B $scan_enable Y $net]
        }
        dict set ::scan_n_nets $group $net
    }
    dict get $::scan_n_nets $group
}

# An inverter from the nearest group to the net's driver: an INV, or a
# NAND2 or NOR2 with its inputs joined.
proc early_inverter {lane role net inverse} {
    set point [driver_point $net]
    set choice {}
    set best inf
    foreach kind {inv nand2 nor2} {
        set group [nearest_group $point $::all_groups [list $kind]]
        if {$group ne "" && [distance [group_point $group] $point] < $best} {
            set choice [list $group $kind]
            set best [distance [group_point $group] $point]
        }
    }
    if {$choice eq ""} {
        error "eco2: no free inverter left for lane $lane $role"
    }
    lassign $choice group kind
    if {$kind eq "inv"} {
        use_spare $lane $role $group inv [list A $net Y $inverse]
    } else {
        use_spare $lane $role $group $kind [list A $net B $net Y $inverse]
    }
}

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco2: no net $name"
    }
    return $net
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match {u_lane?.u_alu.result*} [$inst getName]]
        && [[$inst findITerm SE] getNet] ne "NULL"} {
        lappend scan_flops $inst
    }
}

# LATE GATES AND SCAN ENABLES
set lane_point [dict create]
set pending {}
foreach lane {0 1 2 3} {
    set prefix u_lane$lane
    set group_a lane${lane}_result
    set group_b lane${lane}_alu
    set result {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend result [flop "$prefix.u_alu.result\[$bit\]\$_SDFFE_PP0P_"]
    }
    dict set lane_point $lane [centre $result]
    lassign [dict get $carries $lane] a15_name b15_name a14_name b14_name ab_name ab_polarity ba_name ba_polarity \
        op15_name op15_polarity
    foreach {register bit name} [list alu_a 15 $a15_name alu_b 15 $b15_name alu_a 14 $a14_name alu_b 14 $b14_name] {
        set net [pin_net [flop "$prefix.$register\[$bit\]\$_SDFFE_PP0P_"] QN]
        if {[$net getName] ne $name} {
            error "eco2: lane $lane QN of $register\[$bit\] is [$net getName], the search gave $name"
        }
    }
    set name eco2_lane${lane}
    foreach net {u_ab u_ba e p_ab p_ba} {
        set decode($lane,$net) [add_net ${name}_$net]
    }

    # The carries' gates
    # A true carry takes an AND2 with p, an inverse one a NOR2 with !p.
    foreach carry {ab ba} carry_name [list $ab_name $ba_name] carry_polarity [list $ab_polarity $ba_polarity] {
        set net [net_of $carry_name]
        set kind [expr {$carry_polarity eq "true" ? "and2" : "nor2"}]
        set group [nearest_group [driver_point $net] [list $group_a $group_b] [list $kind]]
        if {$group eq ""} {
            error "eco2: lane $lane has no free $kind in groups A and B"
        }
        use_spare $lane u_$carry $group $kind [list A $decode($lane,p_$carry) B $net Y $decode($lane,u_$carry)]
        dict set polarity $lane $carry $carry_polarity
    }

    # Scan enables
    # Each of groups A and B has a NOR3 and two inverters, and each inverter
    # drives the SE pins of four bits in order of x.
    set scan_enable [pin_net [lindex $result 15] SE]
    dict set scan_enable_of $lane $scan_enable
    set drivers {}
    foreach group [list $group_a $group_b] {
        set se_n [add_net ${name}_se_n_[lindex [split $group _] end]]
        use_spare $lane se_n $group nor3 [list A $decode($lane,u_ab) B $decode($lane,u_ba) C $decode($lane,e) Y $se_n]
        foreach inst [lrange [free_spares $group inv] 0 1] {
            lappend drivers [list $group [lindex [$inst getLocation] 0] $se_n]
        }
    }
    if {[llength $drivers] != 4} {
        error "eco2: lane $lane has [llength $drivers] inverters left in groups A and B, four wanted"
    }
    set drivers [lsort -integer -index 1 $drivers]
    set order [lsort -integer -index 1 [lmap register $result {
        list $register [lindex [$register getLocation] 0]
    }]]
    foreach entry $order index [lsearch -all $order *] {
        set quarter [expr {$index / 4}]
        if {$index % 4 == 0} {
            set se [add_net ${name}_se$quarter]
            lassign [lindex $drivers $quarter] group x se_n
            use_spare $lane se $group inv [list A $se_n Y $se]
        }
        set register [lindex $entry 0]
        [$register findITerm SE] disconnect
        [$register findITerm SE] connect $se
    }

    # Scan inputs, set below
    for {set bit 0} {$bit < 16} {incr bit} {
        set register [lindex $result $bit]
        set chain [pin_net $register SI]
        set patched [add_net ${name}_si$bit]
        [$register findITerm SI] disconnect
        [$register findITerm SI] connect $patched
        lappend pending [list $lane $bit $register $chain $patched]
    }
}

# SCAN INPUTS
# Outside shift, bits 14 to 0 load 1 through an OR2, or a NOR2 and an
# inverter, with !scan_en, and bit 15 loads 0 through an AND2, an AND4 or a
# NAND2 and an inverter with scan_en.
# A chain's previous flop most often drives logic too, and its net now runs
# to the gate in place of the scan input, so each gate takes the group with
# the shortest detour from that flop to the scan input. Nets with six pins
# or more, whose wires are long already, choose first and ahead of the early
# gates, and then the others, those with the least setup slack first.
proc set_scan_input {entry} {
    global all_groups scan_n_nets
    lassign $entry lane bit register chain patched
    set from [driver_point $chain]
    set to [$register getLocation]
    if {$bit == 15} {
        set options {{and2} {and4} {nand2 inv}}
    } else {
        set options {{or2} {nor2 inv}}
    }
    set choice {}
    set best inf
    foreach kinds $options {
        foreach group $all_groups {
            set needs $kinds
            if {$bit != 15 && ![dict exists $scan_n_nets $group]} {
                lappend needs [expr {[llength [free_spares $group inv]] > 0 ? "inv" : "nand2"}]
            }
            if {[nearest_group $to [list $group] $needs] eq ""} {
                continue
            }
            set here [expr {[distance $from [group_point $group]] + [distance [group_point $group] $to]}]
            if {$here < $best} {
                set choice [list $group $kinds]
                set best $here
            }
        }
    }
    if {$choice eq ""} {
        error "eco2: no gate left for lane $lane bit $bit"
    }

    # A detour of more than 40 um would load the chain's net with a long wire,
    # so the net is buffered first where a buffer within 10 um of its driver
    # is free.
    if {$best - [distance $from $to] > 40000} {
        set chain [tap $lane $chain 10000]
    }
    lassign $choice group kinds
    switch [lindex $kinds 0] {
        and2 {
            use_spare $lane si$bit $group and2 [list A $chain B [scan_enable_near [group_point $group]] Y $patched]
        }
        and4 {
            set scan_enable [scan_enable_near [group_point $group]]
            use_spare $lane si$bit $group and4 [list A $chain B $scan_enable C $chain D $scan_enable Y $patched]
        }
        nand2 {
            set inverse [add_net eco2_lane${lane}_si${bit}_n]
            use_spare $lane si$bit $group nand2 [list A $chain B [scan_enable_near [group_point $group]] Y $inverse]
            use_spare $lane si$bit $group inv [list A $inverse Y $patched]
        }
        or2 {
            use_spare $lane si$bit $group or2 [list A $chain B [scan_n_of $lane $group] Y $patched]
        }
        nor2 {
            set inverse [add_net eco2_lane${lane}_si${bit}_n]
            use_spare $lane si$bit $group nor2 [list A $chain B [scan_n_of $lane $group] Y $inverse]
            use_spare $lane si$bit $group inv [list A $inverse Y $patched]
        }
    }
    puts [format "eco2: lane %d bit %2d scan input through %s of %s, %.1f um detour" $lane $bit [lindex $kinds 0] \
        $group [expr {($best - [distance $from $to]) / 1000.0}]]
}

set ordered {}
foreach entry $pending {
    lassign $entry lane bit register chain
    set path [find_timing_paths -corner slow -path_delay max -through [get_nets [$chain getName]]]
    set busy [expr {[llength [$chain getITerms]] >= 6 ? 0 : 1}]
    lappend ordered [list $entry $busy [expr {$path eq "" ? 1e9 : [get_property $path slack]}]]
}
set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]
foreach item $ordered {
    if {[lindex $item 1] == 0} {
        set_scan_input [lindex $item 0]
    }
}

# EARLY GATES
foreach lane {0 1 2 3} {
    set prefix u_lane$lane
    set name eco2_lane${lane}
    lassign [dict get $carries $lane] a15_name b15_name a14_name b14_name ab_name ab_polarity ba_name ba_polarity \
        op15_name op15_polarity
    set here [dict get $lane_point $lane]
    set reset_qn [nearest_copy [pin_net $reset_flop QN] $here]
    set stall_qn [nearest_copy [pin_net $advance_flop QN] $here]
    set scan_enable [dict get $scan_enable_of $lane]
    foreach net {t a15 a14 x_ab x_ba tx_ab tx_ba g_ab g_ba p14_ab p14_ba pg_n_ab pg_n_ba} {
        set decode($lane,$net) [add_net ${name}_$net]
    }

    # Opcode 15, out of reset and advancing
    # One NOR2 of reset and the stall serves every lane.
    if {![info exists run]} {
        set run [add_net eco2_run]
        early_gate $lane run nor2 [list A $reset_qn B $stall_qn Y $run]
    }
    set op15 [tap $lane [net_of $op15_name] 10000]
    if {$op15_polarity eq "inverse"} {
        set decode($lane,op15) [add_net ${name}_op15]
        early_inverter $lane op15 $op15 $decode($lane,op15)
        set op15 $decode($lane,op15)
    }
    early_gate $lane t and2 [list A $op15 B $run Y $decode($lane,t)]

    # Operand bits 15 and 14
    # A's bits are inverted near their registers, and B's are read as QN
    # through a buffer where one is free near the register.
    foreach bit {a15 a14} bit_name [list $a15_name $a14_name] {
        early_inverter $lane $bit [net_of $bit_name] $decode($lane,$bit)
        set qn($bit) [net_of $bit_name]
    }
    foreach bit {b15 b14} bit_name [list $b15_name $b14_name] {
        set qn($bit) [tap $lane [net_of $bit_name] 10000]
    }
    early_gate $lane x_ab nor2 [list A $decode($lane,a15) B $qn(b15) Y $decode($lane,x_ab)]
    early_gate $lane x_ba and2 [list A $decode($lane,a15) B $qn(b15) Y $decode($lane,x_ba)]
    early_gate $lane tx_ab and2 [list A $decode($lane,t) B $decode($lane,x_ab) Y $decode($lane,tx_ab)]
    early_gate $lane tx_ba and2 [list A $decode($lane,t) B $decode($lane,x_ba) Y $decode($lane,tx_ba)]
    early_gate $lane g_ab and2 [list A $decode($lane,a14) B $qn(b14) Y $decode($lane,g_ab)]
    early_gate $lane g_ba nor2 [list A $decode($lane,a14) B $qn(b14) Y $decode($lane,g_ba)]
    early_gate $lane p14_ab or2 [list A $decode($lane,a14) B $qn(b14) Y $decode($lane,p14_ab)]
    early_gate $lane p14_ba nand2 [list A $decode($lane,a14) B $qn(b14) Y $decode($lane,p14_ba)]

    # Generate terms and the scan enable, early
    foreach carry {ab ba} {
        early_gate $lane pg_n_$carry nand2 [list A $decode($lane,tx_$carry) B $decode($lane,g_$carry) \
            Y $decode($lane,pg_n_$carry)]
    }
    early_gate $lane e nand3 [list A $decode($lane,pg_n_ab) B $decode($lane,pg_n_ba) C SCAN_N Y $decode($lane,e)]

    # Propagate terms, in the polarity that the carry's gate takes
    foreach carry {ab ba} {
        set kind [expr {[dict get $polarity $lane $carry] eq "true" ? "and2" : "nand2"}]
        early_gate $lane p_$carry $kind [list A $decode($lane,tx_$carry) B $decode($lane,p14_$carry) \
            Y $decode($lane,p_$carry)]
    }
    puts "eco2: lane $lane fixed, carries into bit 14 $ab_name ($ab_polarity) and $ba_name ($ba_polarity),\
        opcode 15 from $op15_name ($op15_polarity), reset from [$reset_qn getName], stall from [$stall_qn getName],\
        scan enable from [$scan_enable getName]"
}

# SCAN INPUTS OF THE OTHER NETS
foreach item $ordered {
    if {[lindex $item 1] == 1} {
        set_scan_input [lindex $item 0]
    }
}

# CHECKS
# No cell is added, removed, moved or resized.
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        error "eco2: cell $name is new"
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$before ne [cell_state $inst]} {
        incr moved
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before] || $moved > 0 || $resized > 0} {
    error "eco2: cells changed: [llength [$block getInsts]] of [dict size $cells_before], $moved moved, $resized resized"
}

# CHANGED NETS
set changed [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
        dict set changed $name $net
    }
}
puts "eco2: [llength $used] spares used, 0 cells added, removed, moved or resized, [dict size $changed] nets to route"

set list [open $build/reports/eco2.spares.txt w]
foreach role $roles {
    puts $list [join $role \t]
}
close $list

# CHANGED NETS LOSE THEIR WIRES
# They are routed in a session of their own in which every other net is
# held, and their wiring is spliced into this DEF.
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set list [open $build/reports/eco2.changed.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
write_def $build/9_eco_open.def

# NETLIST FOR THE PROOF
# The spares' new connections, before any wire is laid, for the equivalence
# proof against the patched RTL. Cells without a timing view stay out.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical && [get_lib_cells -quiet */$master] eq ""} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $build/eco2.v
