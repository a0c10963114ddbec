set timing_corners {slow fast}
source flow/load.tcl
source flow/$level_dir/report.tcl
read_db $::env(START_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# STATE BEFORE THE PATCH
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
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc is_fill {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set cells_before [$inst getName] [cell_state $inst]
    }
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# SIGNALS OF THE PATCH
# Every input of the patch is a register's QN, so the patch adds no logic
# depth ahead of its decode. reset is QN of reset_n, and QN of t1_valid is the
# pipeline's stall.
proc flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no register $name"
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "eco1: $name is a [[$inst getMaster] getName], not a scan flop with QN"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is unconnected"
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

# A net that carries the same value as the register's QN, found through the
# buffers and inverters behind it (an even number of inverters) and nearest
# to the given point, so that a lane's decode takes the reset and the stall
# from its own branch of their trees.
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
            set location [$inst getLocation]
            set distance [expr {abs([lindex $location 0] - [lindex $point 0]) + abs([lindex $location 1] - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
    }
    return $best
}

# THE PATCH
# The RTL change makes abs of 0x8000 give 0x7fff. The result register loads
# value only when advance (t1_valid) is high, reset low and the opcode is not
# zero, so the lane saturates exactly when
#   sat = !reset & t1_valid & (opcode == 11) & (alu_a == 16'h8000)
# and then every bit of the register's next state differs from release 1.0's
# in one known way: bit 15 is cleared and bits 14 to 0 are set. The patch is
# therefore D15' = D15 & !sat and Di' = Di | sat for i below 15, with sat
# decoded from the registers' QN outputs (each QN is the inverse of its
# register):
#   x    = NOR3(QN reset_n, QN t1_valid, QN opcode[3])      reset low, advance, op3
#   y    = NOR3(QN opcode[1], QN opcode[0], QN alu_a[15])   op1, op0, a15
#   p..s = AND4 of QN alu_a[14:0] and QN opcode[2]          a[14:0] == 0, op2 == 0
#   u    = NAND3(x, y, p), v = NAND3(q, r, s)
#   sat  = NOR2(u, v), keep = OR2(u, v)
set lanes {0 1 2 3}
set gate_vt R
set reset_flop [flop {reset_n$_DFF_P_}]
set advance_flop [flop {t1_valid$_SDFF_PP0_}]

set added {}
set target [dict create]
proc add_cell {name master connections point} {
    global block added gate_vt
    set cell [[ord::get_db] findMaster ${master}_ASAP7_75t_$gate_vt]
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict set ::target $inst $point
    return $inst
}

proc add_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

foreach lane $lanes {
    set prefix u_lane$lane
    set operand {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend operand [flop "$prefix.alu_a\[$bit\]\$_SDFFE_PP0P_"]
    }
    set opcode {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend opcode [flop "$prefix.u_alu.opcode\[$bit\]\$_SDFFE_PP0P_"]
    }
    set result {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend result [flop "$prefix.u_alu.result\[$bit\]\$_SDFFE_PP0P_"]
    }
    set here [centre [concat $operand $opcode $result]]
    set operand_qn [lmap inst $operand {pin_net $inst QN}]
    set opcode_qn [lmap inst $opcode {pin_net $inst QN}]
    set reset_qn [nearest_copy [pin_net $reset_flop QN] $here]
    set stall_qn [nearest_copy [pin_net $advance_flop QN] $here]

    # Decode
    # Cells are named after the nets that they drive, with cell_ in front.
    set name eco1_${prefix}_abs
    foreach net {x y p q r s u v sat keep} {
        set decode($net) [add_net ${name}_$net]
    }
    add_cell ${name}_cell_x NOR3x1 [list A $reset_qn B $stall_qn C [lindex $opcode_qn 3] Y $decode(x)] $here
    add_cell ${name}_cell_y NOR3x1 [list A [lindex $opcode_qn 1] B [lindex $opcode_qn 0] C [lindex $operand_qn 15] Y $decode(y)] $here
    foreach net {p q r} first {0 4 8} {
        add_cell ${name}_cell_$net AND4x1 [list A [lindex $operand_qn $first] B [lindex $operand_qn [expr {$first + 1}]] \
            C [lindex $operand_qn [expr {$first + 2}]] D [lindex $operand_qn [expr {$first + 3}]] Y $decode($net)] $here
    }
    add_cell ${name}_cell_s AND4x1 [list A [lindex $operand_qn 12] B [lindex $operand_qn 13] C [lindex $operand_qn 14] \
        D [lindex $opcode_qn 2] Y $decode(s)] $here
    add_cell ${name}_cell_u NAND3x1 [list A $decode(x) B $decode(y) C $decode(p) Y $decode(u)] $here
    add_cell ${name}_cell_v NAND3x1 [list A $decode(q) B $decode(r) C $decode(s) Y $decode(v)] $here
    add_cell ${name}_cell_sat NOR2x2 [list A $decode(u) B $decode(v) Y $decode(sat)] $here
    add_cell ${name}_cell_keep OR2x2 [list A $decode(u) B $decode(v) Y $decode(keep)] $here

    # Result bits
    for {set bit 0} {$bit < 16} {incr bit} {
        set register [lindex $result $bit]
        set data [pin_net $register D]
        set patched [add_net ${name}_d$bit]
        [$register findITerm D] disconnect
        [$register findITerm D] connect $patched
        if {$bit == 15} {
            add_cell ${name}_cell_d$bit AND2x2 [list A $data B $decode(keep) Y $patched] [$register getLocation]
        } else {
            add_cell ${name}_cell_d$bit OR2x2 [list A $data B $decode(sat) Y $patched] [$register getLocation]
        }
    }
    puts "eco1: lane $lane patched, reset from [$reset_qn getName], stall from [$stall_qn getName]"
}

# PLACEMENT
# The fill goes, every start cell is locked, and only the new cells are
# legalized, near the points given above. The fill then goes back; where
# nothing moved it takes its old names and places.
#
# The wires of every net that the patch does not touch stay, so a new cell
# must sit where they leave its pins reachable: no held M1 wire or V1 via on
# the cell, and for each signal pin an M2 track across the pin whose landing
# is clear of held M2. A cell placed where they shut it in gets a placement
# blockage on that spot and is legalized again from its first point.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set tech [[ord::get_db] getTech]
set m2_tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M2]] getGridY]]
set tile 1000
set patch_nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set patch_nets $net 1
        }
    }
}
# Held shapes on M1, V1 and M2 in tiles of 1 um, within 10 um of a new cell.
set window 10000
set reach {}
foreach inst $added {
    lassign [dict get $target $inst] x y
    lappend reach [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}
proc in_reach {x1 y1 x2 y2} {
    foreach box $::reach {
        lassign $box a b c d
        if {$x2 >= $a && $x1 <= $c && $y2 >= $b && $y1 <= $d} {
            return 1
        }
    }
    return 0
}
array set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch_nets $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [$via getName] ne "VIA12"} {
                continue
            }
            set layer V1
        } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M1 M2}} {
                continue
            }
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![in_reach {*}$box]} {
            continue
        }
        lassign $box x1 y1 x2 y2
        for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
            for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
                lappend held($layer,$i,$j) $box
            }
        }
    }
}

proc held_in {layers x1 y1 x2 y2} {
    global held tile
    foreach layer $layers {
        for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
            for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
                if {![info exists held($layer,$i,$j)]} {
                    continue
                }
                foreach box $held($layer,$i,$j) {
                    lassign $box a b c d
                    if {$c > $x1 && $a < $x2 && $d > $y1 && $b < $y2} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# M1 and M2 are 18 nm wide with 18 nm spacing. A landing is a V1 on the pin
# with M2 72 nm to either side; a held M2 shape closer than the spacing to
# it shuts it. Pins less than 200 nm apart need landings on different tracks,
# since two M2 stubs on one track that close break the end-of-line spacing.
proc landings {inst mterm} {
    global m2_tracks
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M1"} {
                continue
            }
            set px1 [expr {$x0 + [$geometry xMin]}]
            set px2 [expr {$x0 + [$geometry xMax]}]
            set py1 [expr {$y0 + [$geometry yMin]}]
            set py2 [expr {$y0 + [$geometry yMax]}]
            set x [expr {($px1 + $px2) / 2}]
            foreach y $m2_tracks {
                if {$y < $py1 + 9 || $y > $py2 - 9} {
                    continue
                }
                if {![held_in M2 [expr {$x - 72}] [expr {$y - 27}] [expr {$x + 72}] [expr {$y + 27}]]} {
                    lappend found [list $x $y]
                }
            }
        }
    }
    return $found
}

# Depth-first choice of one landing a pin, with no two pins closer than
# 200 nm on one track.
proc assign {pins chosen} {
    if {[llength $pins] == 0} {
        return 1
    }
    set rest [lassign $pins options]
    foreach option $options {
        lassign $option x y
        set clash 0
        foreach other $chosen {
            lassign $other ox oy
            if {$oy == $y && abs($ox - $x) < 200} {
                set clash 1
                break
            }
        }
        if {!$clash && [assign $rest [concat $chosen [list $option]]]} {
            return 1
        }
    }
    return 0
}

proc reachable {inst} {
    set box [$inst getBBox]
    if {[held_in {M1 V1} [expr {[$box xMin] - 18}] [$box yMin] [expr {[$box xMax] + 18}] [$box yMax]]} {
        return "held M1 or V1 on the cell"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set options [landings $inst [$iterm getMTerm]]
        if {[llength $options] == 0} {
            return "no open M2 landing on pin [[$iterm getMTerm] getName]"
        }
        lappend pins $options
    }
    if {![assign [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $pins] {}]} {
        return "no landings on separate tracks for its pins"
    }
    return ""
}

set blockages {}
for {set round 1} {1} {incr round} {
    detailed_placement
    set shut {}
    foreach inst $added {
        set why [reachable $inst]
        if {$why ne ""} {
            lappend shut $inst $why
        }
    }
    puts "eco1: placement round $round, [expr {[llength $shut] / 2}] new cells shut in by held wires"
    if {[llength $shut] == 0} {
        break
    }
    if {$round == 20} {
        error "eco1: new cells still shut in after 20 rounds: [lmap {inst why} $shut {list [$inst getName] $why}]"
    }
    foreach inst $added {
        if {$inst ni $shut} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach {inst why} $shut {
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts "eco1: [$inst getName] at [$inst getLocation]: $why"
        $inst setLocation {*}[dict get $target $inst]
        $inst setPlacementStatus PLACED
    }
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_masters
global_connect
check_placement

# CHANGED NETS
# A net is routed anew where its pins changed or one of its cells is new.
set changed [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
        dict set changed $name $net
    }
}
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        set before [dict get $cells_before $name]
        if {[lindex $before 0] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {$before ne [cell_state $inst]} {
            incr moved
        }
    }
}
puts "eco1: [llength $added] cells added, 0 removed, $resized resized, $moved moved, [dict size $changed] nets to route"
foreach inst $added {
    puts "eco1: added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# CHANGED NETS LOSE THEIR WIRES
# Only the changed nets lose their wires. They are routed in a session of
# their own (eco/eco1/route_held.tcl) in which every other net is held, and
# their wiring is spliced into this DEF (eco/eco1/splice_nets.py).
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set list [open $build/reports/eco1.changed.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
write_def $build/9_eco_open.def
