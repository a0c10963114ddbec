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
# buffers behind it and nearest to the given point, so that a lane's decode
# takes the reset and the stall from its own branch of their trees.
proc nearest_copy {net point} {
    set best $net
    set best_distance inf
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set copy [pin_net $inst Y]
            lappend queue $copy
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
global_route -start_incremental
set lanes {0 1 2 3}
set gate_vt R
set reset_flop [flop {reset_n$_DFF_P_}]
set advance_flop [flop {t1_valid$_SDFF_PP0_}]

set added {}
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
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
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

# ROUTING
# Only the changed nets lose their wires; the router's incremental mode,
# started ahead of the patch, keeps every other net's guides.
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco1.drc.rpt -verbose 1
check_antennas
set drc [open $build/reports/eco1.drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$markers > 0} {
    error "eco1: detailed route left $markers violations, see $build/reports/eco1.drc.rpt"
}
save_stage 9_eco

# TIMING
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $build/reports/9_eco.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build/reports/9_eco.spef
}
report_corners eco1
foreach corner $timing_corners {
    puts [format "eco1: %-4s corner, worst setup slack %6.1f ps, worst hold slack %6.1f ps" \
        $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -through [get_pins eco1_*/Y] -group_path_count 5 -format end -digits 1
report_checks -path_delay min -through [get_pins eco1_*/Y] -group_path_count 5 -format end -digits 1
