set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/settings/$level.tcl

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
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set failures 0

# TARGETS
# The specification's figures. The settings and the layout are both held to
# them, so a change of either shows here.
set target_utilization     54.0
set utilization_tolerance  2.0
set target_channel         12.0
set target_keepout         15.0
set target_chain_length    600
set signal_top             [dict create vla_partition M6 vla_top M7]
set supply_only_layers     {M8 M9}
set repeater_masters       {^(BUF|INV|HB[0-9])}

# Spare cells: one group's kinds, masters and counts, the groups of each
# level by name, the reach from every logic cell and a group's spread.
set target_spare_cells {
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
set target_spare_groups [dict create \
    vla_partition {{^lane[0-3]_(alu|result|patch|mac|cordic)$} 20 {^local_mem[01]$} 2 {^port[1-4]$} 4 {^reach[1-5]$} 5} \
    vla_top       {{^spine[0-6]_(west|east)$} 14 {^ring$} 1 {^mouth$} 1}]
set target_spare_reach     [dict create vla_partition 25.0 vla_top 45.0]
set target_spare_spread    5.0

# ECO 1's patch of one lane, from the spares near that lane's ALU result
# register: cells that set a bit, that clear one, and the decode.
set target_result_reach    30.0
set target_result_lanes    {vla_partition 4 vla_top 0}
set target_result_spares   {set {or2 xor2 ao22} 15 clear {and2} 1 nor3 {nor3} 3 nand3 {nand3} 3 and4 {and4} 6}

# HELPERS
proc um {value} {
    expr {$value / double($::dbu)}
}

proc verdict {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc level_of {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc box_text {box} {
    format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    return $boxes
}

# The side of the die that a port's pin lies on.
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set sides {}
    foreach box [pin_boxes $bterm] {
        if {[$box xMax] == [$die xMax]} {
            lappend sides right
        } elseif {[$box xMin] == [$die xMin]} {
            lappend sides left
        } elseif {[$box yMax] == [$die yMax]} {
            lappend sides top
        } elseif {[$box yMin] == [$die yMin]} {
            lappend sides bottom
        } else {
            lappend sides inside
        }
    }
    lsort -unique $sides
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Loads of a net, looking through repeaters that repair may have added. Each
# is a pin of an instance or a port, with its kind.
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set role [expr {[dict exists $::used_spares [$inst getName]] ? [dict get $::used_spares [$inst getName]] : ""}]
        if {[regexp $::repeater_masters [[$inst getMaster] getName]] || [regexp {^si[0-9]+$} $role]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks [$output getNet]]
                }
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm]
    }
    return $found
}

# The port that drives a net, through repeaters.
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp $::repeater_masters [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return none
}

# The clock port behind a register's clock pin, through repeaters and gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set master [[$driver getMaster] getName]
        if {[regexp $::repeater_masters $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return "$master [$driver getName]"
        }
    }
    return none
}

# ROUTING LAYERS
set top_layer [dict get $signal_top $level]
set signal_max [lindex [split $signal_layers -] 1]
set clock_max [lindex [split $clock_layers -] 1]
verdict [expr {[level_of $signal_max] <= [level_of $top_layer]}] "signal routing in $signal_layers, at most $top_layer"
verdict [expr {[level_of $clock_max] <= [level_of $top_layer]}] "clock routing in $clock_layers, at most $top_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach box [pin_boxes $bterm] {
        if {[[$box getTechLayer] getRoutingLevel] > [level_of $top_layer]} {
            lappend high_pins [$bterm getName]
        }
    }
}
verdict [expr {[llength $high_pins] == 0}] "signal pins at most on $top_layer [lrange $high_pins 0 4]"

set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} {
                continue
            }
            lappend supply_layers [$layer getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set misplaced {}
foreach name $supply_layers {
    if {$name ni $supply_only_layers && [level_of $name] > [level_of $top_layer]} {
        lappend misplaced $name
    }
}
verdict [expr {[llength $misplaced] == 0}] "supply straps on {$supply_layers}, none above $top_layer but M8 and M9"
if {$level eq "vla_partition"} {
    set above {}
    foreach name $supply_layers {
        if {[level_of $name] > [level_of $top_layer]} {
            lappend above $name
        }
    }
    verdict [expr {[llength $above] == 0}] "partition supply within M1 to $top_layer"
}

# UTILIZATION
# Cells, taps and macros over the core. Fill is left out, so that a routed
# layout reads as its placement did. Spares take white space and are held
# apart from the target.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area 0
set block_area 0
set spare_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $cell_area}]
    } else {
        set area [expr {$area + $cell_area}]
    }
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $cell_area}]
    }
}
if {$level eq "vla_partition"} {
    set measured [expr {100.0 * $area / $core_area}]
    set with_spares [expr {100.0 * ($area + $spare_area) / $core_area}]
    verdict [expr {abs($measured - $target_utilization) <= $utilization_tolerance}] [format \
        "utilization %.1f %% without spares, target %.0f %% within %.0f points" $measured $target_utilization \
        $utilization_tolerance]
    puts [format "note  utilization %.1f %% with spares (%.1f um2 of spares)" $with_spares $spare_area]
    verdict [expr {$utilization == $target_utilization}] "outline sized for $utilization %"
} else {
    # The top has no utilization target. Its figure counts the cells over
    # the core less the partitions and macros.
    set free_area [expr {$core_area - $block_area}]
    puts [format "note  cells over the core less partitions and macros %.1f %% without spares, %.1f %% with\
        (%.1f um2 of spares)" [expr {100.0 * ($area - $block_area) / $free_area}] \
        [expr {100.0 * ($area - $block_area + $spare_area) / $free_area}] $spare_area]
}

# MACROS
# Pairs face each other: the pins of each macro lie on the side towards the
# other one, with a channel between them.
proc pin_centre {inst} {
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend xs [[$iterm getBBox] xCenter]
        }
    }
    expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}
}

set pairs {}
foreach inst [$block getInsts] {
    if {[regexp $macro_pattern [$inst getName] -> bank group]} {
        dict set pairs $group $bank $inst
    }
}
set expected [expr {$level eq "vla_partition" ? 2 : 4}]
verdict [expr {[dict size $pairs] == $expected}] "$expected macro pairs found"
dict for {group banks} $pairs {
    if {![dict exists $banks 0] || ![dict exists $banks 1]} {
        verdict 0 "pair $group has both banks"
        continue
    }
    set west [dict get $banks 0]
    set east [dict get $banks 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    set facing [expr {[pin_centre $west] >= [$west_box xMax] - 100 && [pin_centre $east] <= [$east_box xMin] + 100}]
    verdict [expr {$channel > 0 && $facing && [$west_box yMin] == [$east_box yMin]}] \
        [format "pair %s faces across a %.2f um channel (%s %s, %s %s)" $group $channel \
        [$west getName] [$west getOrient] [$east getName] [$east getOrient]]
    if {$level eq "vla_partition"} {
        verdict [expr {[$west_box yMax] == [$die yMax] && [$east_box yMax] == [$die yMax]}] \
            "pair $group flush with the outer edge"
        verdict [expr {[$east_box xMax] < [$die xMax] && [$west_box xMax] < [$die xMax]}] \
            "pair $group off the port edge"
    }
}

# TOP OUTLINE
# A square die, the partitions in its corners with their port edges on the
# spine, and channels of at most 12 um between north and south copies.
if {$level eq "vla_top"} {
    verdict [expr {[$die dx] == [$die dy]}] "die [um [$die dx]] x [um [$die dy]] um is square"

    set wests {}
    set easts {}
    set souths {}
    set norths {}
    foreach {name placement} $partitions {
        lassign $placement orient side end
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            verdict 0 "partition $name placed"
            continue
        }
        set box [$inst getBBox]
        set at_side [expr {$side eq "left" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
        set at_end [expr {$end eq "bottom" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
        verdict [expr {[$inst getOrient] eq $orient && $at_side && $at_end && [$inst isFixed]}] \
            "partition $name [$inst getOrient] in the $end $side corner"

        # The LEF's east edge is the port edge, and must face the spine.
        set port_x [expr {[$inst getOrient] in {R0 MX} ? [$box xMax] : [$box xMin]}]
        set spine_side [expr {$side eq "left" ? [$box xMax] : [$box xMin]}]
        verdict [expr {$port_x == $spine_side}] "partition $name port edge on the spine"
        if {$side eq "left"} {
            lappend wests [$box xMax]
        } else {
            lappend easts [$box xMin]
        }
        if {$end eq "bottom"} {
            lappend souths [$box yMax]
        } else {
            lappend norths [$box yMin]
        }
    }
    set spine_west [um [tcl::mathfunc::max {*}$wests]]
    set spine_east [um [tcl::mathfunc::min {*}$easts]]
    set channel_south [um [tcl::mathfunc::max {*}$souths]]
    set channel_north [um [tcl::mathfunc::min {*}$norths]]
    set channel [expr {$channel_north - $channel_south}]
    verdict [expr {$channel_height <= $target_channel}] "channel setting $channel_height um"
    verdict [expr {$channel > 0 && $channel <= $target_channel}] \
        [format "channel %.3f um between north and south partitions, at most %.0f" $channel $target_channel]
    puts [format "note  spine %.3f um wide" [expr {$spine_east - $spine_west}]]

    # KEEP-OUT
    set size $target_keepout
    set east [expr {[um [$die dx]] / 2 - 5.0}]
    set centre [expr {[um [$die dy]] * 0.75}]
    set region [odb::Rect]
    $region init [expr {round(($east - $size) * $dbu)}] [expr {round(($centre - $size / 2) * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round(($centre + $size / 2) * $dbu)}]
    puts "note  keep-out [box_text $region]"
    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $region]} {
            lappend intruders [$inst getName]
        }
    }
    verdict [expr {[llength $intruders] == 0}] "no cell or macro in the keep-out [lrange $intruders 0 4]"
    set wires {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] < [level_of M8] && [overlaps $box $region]} {
                    lappend wires "[$net getName] [$layer getName]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach box [pin_boxes $bterm] {
            if {[[$box getTechLayer] getRoutingLevel] < [level_of M8] && [overlaps $box $region]} {
                lappend wires "[$bterm getName] pin"
            }
        }
    }
    set wires [lsort -unique $wires]
    verdict [expr {[llength $wires] == 0}] "no wire below M8 in the keep-out [lrange $wires 0 4]"
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$region xMin] && [$box yMin] <= [$region yMin] && [$box xMax] >= [$region xMax]
            && [$box yMax] >= [$region yMax]} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set open {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [level_of M8] && [$layer getName] ni $blocked} {
            lappend open [$layer getName]
        }
    }
    verdict [expr {[llength $open] == 0}] "routing blocked over the keep-out on every layer below M8 [lrange $open 0 4]"
    set placement_blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= [$region xMin] && [$box yMin] <= [$region yMin] && [$box xMax] >= [$region xMax]
            && [$box yMax] >= [$region yMax] && ![$blockage isSoft]} {
            set placement_blocked 1
        }
    }
    verdict $placement_blocked "placement blocked over the keep-out"

    # SHARED MACRO STACKS
    set stacks {}
    dict for {group banks} $pairs {
        dict for {bank inst} $banks {
            set box [$inst getBBox]
            set half [expr {[$box yMin] >= round($channel_north * $dbu) ? "north"
                : [$box yMax] <= round($channel_south * $dbu) ? "south" : "centre"}]
            dict lappend stacks $half $group
            verdict [expr {[um [$box xMin]] >= ([um [$die dx]] / 2 - 5.0) && [um [$box xMax]] < $spine_east}] \
                "[$inst getName] on the east side of the spine"
        }
    }
    foreach half {north south centre} {
        if {![dict exists $stacks $half]} {
            dict set stacks $half {}
        }
    }
    verdict [expr {[llength [lsort -unique [dict get $stacks north]]] == 2
        && [llength [lsort -unique [dict get $stacks south]]] == 2 && [dict get $stacks centre] eq ""}] \
        "one stack of two pairs in each half"
}

# PIN SIDES
# Each group's pins must lie on its edge and within its stretch of it.
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set place {}
    foreach {group patterns where} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set place $where
            }
        }
    }
    incr counted
    if {$level eq "vla_partition"} {
        set side $port_edge
        lassign $place low high
        set low [expr {$low * [$die dy]}]
        set high [expr {$high * [$die dy]}]
    } else {
        set side $place
        if {$side in {top bottom}} {
            set low [expr {$spine_west * $dbu}]
            set high [expr {$spine_east * $dbu}]
        } else {
            set low [expr {$channel_south * $dbu}]
            set high [expr {$channel_north * $dbu}]
        }
    }
    set ok [expr {$place ne "" && [pin_side $bterm] eq $side}]
    foreach box [pin_boxes $bterm] {
        set along [expr {$side in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {$along < $low || $along > $high} {
            set ok 0
        }
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
verdict [expr {[llength $misplaced] == 0}] \
    "$counted signal pins on their edges [lrange $misplaced 0 5][expr {[llength $misplaced] > 6 ? { ...} : {}}]"

# SCAN CHAINS
# Each chain is traced from its scan input through the SI pins, and must
# keep to one clock, stay within the length and not end on a synchronizer.
# A chain may pass through the gate that an ECO put in front of a scan
# input: a used spare whose role in the ECO's list (lane, role, instance,
# group, kind) is si<bit>.
set used_spares [dict create]
if {[info exists ::env(USED_SPARES)]} {
    set handle [open $::env(USED_SPARES)]
    foreach line [split [string trim [read $handle]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            puts "FAIL  unreadable line in $::env(USED_SPARES): $line"
            exit 1
        }
        dict set used_spares [lindex $fields 2] [lindex $fields 1]
    }
    close $handle
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp $scan_master [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
foreach {clock ports} $scan_chains {
    foreach port $ports {
        set scan_in [$block findBTerm "$scan_in_port\[$port\]"]
        set net [$scan_in getNet]
        set members {}
        set ending ""
        while {$net ne "NULL"} {
            set next [sinks $net]
            set flop {}
            foreach sink $next {
                lassign $sink kind term
                if {$kind eq "port"} {
                    # The last flop may also drive a functional output.
                    if {$ending ne "$scan_out_port\[$port\]"} {
                        set ending [$term getName]
                    }
                } elseif {[[$term getMTerm] getName] eq "SI"} {
                    lappend flop [$term getInst]
                }
            }
            # A gate with the chain on two joined inputs reaches its flop twice.
            set flop [lsort -unique $flop]
            if {[llength $flop] != 1 || [llength $members] > 10 * $target_chain_length} {
                break
            }
            lappend members [lindex $flop 0]
            set net [[[lindex $flop 0] findITerm QN] getNet]
        }
        set clocks {}
        set synchronizers 0
        foreach member $members {
            lappend clocks [clock_source [$member findITerm CLK]]
            dict incr scan_flops [$member getName]
            if {[regexp $sync_pattern [$member getName]]} {
                incr synchronizers
            }
        }
        set clocks [lsort -unique $clocks]
        set last [lindex $members end]
        set last_ok [expr {$last ne "" && ![regexp $sync_pattern [$last getName]]}]
        verdict [expr {$ending eq "$scan_out_port\[$port\]" && [llength $members] > 0}] \
            "chain $port runs from $scan_in_port\[$port\] to $ending"
        verdict [expr {[llength $members] <= $target_chain_length}] \
            "chain $port holds [llength $members] flops, at most $target_chain_length"
        verdict [expr {$clocks eq $clock}] "chain $port clocked by {$clocks} alone"
        verdict [expr {$synchronizers == 0 && $last_ok}] "chain $port holds no synchronizer and ends on none"
    }
}
set unchained 0
set twice 0
dict for {name uses} $scan_flops {
    if {$uses == 0} {
        incr unchained
    } elseif {$uses > 1} {
        incr twice
    }
}
verdict [expr {$unchained == 0 && $twice == 0}] \
    "[dict size $scan_flops] scan flops each in one chain ($unchained in none, $twice in more)"
if {[info exists scan_partitions]} {
    foreach {name base} $scan_partitions {
        set inst [$block findInst $name]
        for {set chain 0} {$chain < $partition_chains} {incr chain} {
            set port [expr {$base + $chain}]
            set in_net [[$inst findITerm "$scan_in_port\[$chain\]"] getNet]
            set out_net [[$inst findITerm "$scan_out_port\[$chain\]"] getNet]
            set in_ok [expr {[source_port $in_net] eq "$scan_in_port\[$port\]"}]
            set out_ok 0
            if {$out_net ne "NULL"} {
                foreach sink [sinks $out_net] {
                    lassign $sink kind term
                    if {$kind eq "port" && [$term getName] eq "$scan_out_port\[$port\]"} {
                        set out_ok 1
                    }
                }
            }
            verdict [expr {$in_ok && $out_ok}] "chain $port runs through $name chain $chain"
        }
    }
}

# SPARE CELLS
# Group and kind from each name, spare_<group>_<kind>_<n>
set spare_masters [dict create]
foreach {kind master count} $target_spare_cells {
    dict set spare_masters $kind $master
}
set name_pattern "^spare_(.+)_([join [dict keys $spare_masters] |])_\[0-9\]+\$"
set groups [dict create]
set spare_kind [dict create]
set spare_group [dict create]
set misnamed {}
set wrong_master {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp $name_pattern $name -> group kind]} {
        lappend misnamed $name
        continue
    }
    dict lappend groups $group $inst
    dict set spare_kind $name $kind
    dict set spare_group $name $group
    if {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
        lappend wrong_master "$name [[$inst getMaster] getName]"
    }
}
set spare_count [dict size $spare_kind]
verdict [expr {$spare_count > 0 && [llength $misnamed] == 0}] \
    "$spare_count spares named by group and kind [lrange $misnamed 0 4]"
verdict [expr {$spare_count > 0 && [llength $wrong_master] == 0}] \
    "every spare on its kind's master [lrange $wrong_master 0 4]"

# Groups by name pattern
set expected_groups 0
set unknown [dict keys $groups]
foreach {pattern count} [dict get $target_spare_groups $level] {
    set found [lsearch -all -inline -regexp [dict keys $groups] $pattern]
    set unknown [lsearch -all -inline -not -regexp $unknown $pattern]
    incr expected_groups $count
    verdict [expr {[llength $found] == $count}] "[llength $found] spare groups $pattern, expected $count"
}
verdict [expr {[dict size $groups] == $expected_groups && [llength $unknown] == 0}] \
    "[dict size $groups] spare groups, expected $expected_groups, none of another name [lrange $unknown 0 4]"

# Kinds and counts by group
set group_size 0
foreach {kind master count} $target_spare_cells {
    incr group_size $count
}
set short {}
dict for {group insts} $groups {
    set counts [dict create]
    foreach inst $insts {
        dict incr counts [dict get $spare_kind [$inst getName]]
    }
    foreach {kind master count} $target_spare_cells {
        set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$have != $count} {
            lappend short "$group $kind $have"
        }
    }
}
verdict [expr {[dict size $groups] > 0 && [llength $short] == 0}] \
    "every group holds its $group_size cells by kind [lrange $short 0 4]"

# Group spread, Manhattan from centre to centre
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set widest 0.0
set widest_group ""
set wide {}
set group_points {}
dict for {group insts} $groups {
    set points {}
    set sums {}
    set differences {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend points $x $y
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
    }
    set spread [expr {max([tcl::mathfunc::max {*}$sums] - [tcl::mathfunc::min {*}$sums],
        [tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences])}]
    if {$spread > $widest} {
        set widest $spread
        set widest_group $group
    }
    if {$spread > $target_spare_spread} {
        lappend wide [format "%s %.1f" $group $spread]
    }
    lappend group_points $group $points
}
verdict [expr {[dict size $groups] > 0 && [llength $wide] == 0}] [format \
    "every group's cells within %.0f um of one another (widest %s, %.1f um) %s" $target_spare_spread \
    $widest_group $widest [lrange $wide 0 4]]

# Reach from every logic cell to the nearest spare. Each group's centroid
# and radius bound the search to the groups that can hold the nearest one.
set reach [dict get $target_spare_reach $level]
set bounds {}
foreach {group points} $group_points {
    set count [expr {[llength $points] / 2}]
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set radius 0.0
    foreach {x y} $points {
        set radius [expr {max($radius, abs($x - $cx) + abs($y - $cy))}]
    }
    lappend bounds [list $cx $cy $radius $points]
}
set logic_count 0
set farthest 0.0
set farthest_cell ""
set out_of_reach 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || [$inst isFixed]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]]} {
        continue
    }
    incr logic_count
    lassign [centre $inst] x y
    set limit 1e9
    set near {}
    foreach bound $bounds {
        lassign $bound cx cy radius
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        set limit [expr {min($limit, $distance + $radius)}]
        lappend near [expr {$distance - $radius}] $bound
    }
    set nearest 1e9
    foreach {lower bound} $near {
        if {$lower > $limit} {
            continue
        }
        foreach {px py} [lindex $bound 3] {
            set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
        }
    }
    if {$nearest > $reach} {
        incr out_of_reach
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
}
if {[llength $bounds] == 0} {
    verdict 0 "$logic_count logic cells within [format %.0f $reach] um of a spare group, and there is none"
} else {
    verdict [expr {$logic_count > 0 && $out_of_reach == 0}] [format \
        "%d logic cells within %.0f um of a spare group (farthest %.1f um, %s), %d beyond" $logic_count $reach \
        $farthest $farthest_cell $out_of_reach]
}

# Spares that an ECO used, from its list (read with the scan chains). They
# keep their names, so every count above includes them.
if {[info exists ::env(USED_SPARES)]} {
    set unknown {}
    foreach name [dict keys $used_spares] {
        if {![dict exists $spare_kind $name]} {
            lappend unknown $name
        }
    }
    verdict [expr {[dict size $used_spares] > 0 && [llength $unknown] == 0}] \
        "[dict size $used_spares] used spares in [file tail $::env(USED_SPARES)], each a spare of this level [lrange $unknown 0 4]"
}

# Spares for ECO 1 at each lane's ALU result register. Each group counts
# for the lane whose register centroid is nearest, within the reach.
set lanes [dict get $target_result_lanes $level]
if {$lanes > 0} {
    set results {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [$block getInsts] {
            if {[regexp "^u_lane$lane\[./\]u_alu\[./\]result" [$inst getName]]} {
                lassign [centre $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count == 0} {
            verdict 0 "lane $lane has an ALU result register"
            continue
        }
        dict set results $lane [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set owned [dict create]
    foreach {group points} $group_points {
        set count [expr {[llength $points] / 2}]
        set sum_x 0.0
        set sum_y 0.0
        foreach {x y} $points {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set owner {}
        set best 1e9
        dict for {lane point} $results {
            lassign $point rx ry
            set distance [expr {abs($sum_x / $count - $rx) + abs($sum_y / $count - $ry)}]
            if {$distance < $best} {
                set best $distance
                set owner $lane
            }
        }
        if {$owner ne "" && $best <= $target_result_reach} {
            dict lappend owned $owner $group
        }
    }
    dict for {lane point} $results {
        set found {}
        set short {}
        foreach {role kinds need} $target_result_spares {
            set have 0
            foreach group [expr {[dict exists $owned $lane] ? [dict get $owned $lane] : {}}] {
                foreach inst [dict get $groups $group] {
                    if {[dict get $spare_kind [$inst getName]] in $kinds} {
                        incr have
                    }
                }
            }
            lappend found "$role $have"
            if {$have < $need} {
                lappend short $role
            }
        }
        verdict [expr {[llength $short] == 0}] [format "lane %d ALU result register at %.1f %.1f has ECO 1's spares\
            within %.0f um (%s in %s) %s" $lane {*}$point $target_result_reach [join $found ", "] \
            [expr {[dict exists $owned $lane] ? [dict get $owned $lane] : "no group"}] $short]
        if {[info exists ::env(USED_SPARES)]} {
            set free {}
            foreach {role kinds need} $target_result_spares {
                set have 0
                foreach group [expr {[dict exists $owned $lane] ? [dict get $owned $lane] : {}}] {
                    foreach inst [dict get $groups $group] {
                        if {[dict get $spare_kind [$inst getName]] in $kinds
                            && ![dict exists $::used_spares [$inst getName]]} {
                            incr have
                        }
                    }
                }
                lappend free "$role $have"
            }
            puts "note  lane $lane ALU result register, spares left free by the ECO: [join $free {, }]"
        }
    }
}

# Tie nets and open outputs
# A free spare has every input on its group's tie and its output open. A used
# one has no pin left on the tie and its output connected.
set bad_ties {}
set open_outputs {}
set half_used {}
dict for {group insts} $groups {
    set net [$block findNet spare_${group}_tie]
    if {$net eq "NULL"} {
        lappend bad_ties "$group no net"
        continue
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend bad_ties "$group port"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            lappend drivers "$name/$pin"
        } elseif {![dict exists $spare_group $name] || [dict get $spare_group $name] ne $group
            || [dict get $spare_kind $name] eq "tie"} {
            lappend bad_ties "$group $name/$pin"
        }
    }
    if {$drivers ne [list spare_${group}_tie_1/L]} {
        lappend bad_ties "$group driven by {$drivers}"
    }
    foreach inst $insts {
        set kind [dict get $spare_kind [$inst getName]]
        set used [dict exists $used_spares [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set on [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$used} {
                if {$on eq "NULL" || $on eq $net || ([$iterm isOutputSignal] && [llength [$on getITerms]] < 2)} {
                    lappend half_used $pin
                }
                continue
            }
            if {$kind ne "tie" && [$iterm isOutputSignal] && $on ne "NULL"} {
                lappend open_outputs $pin
            }
            if {$kind ne "tie" && [$iterm isInputSignal] && $on ne $net} {
                lappend bad_ties $pin
            }
        }
    }
}
verdict [expr {[dict size $groups] > 0 && [llength $bad_ties] == 0}] \
    "every free spare input on its group's tie net, driven by the group's TIELOx1 alone [lrange $bad_ties 0 4]"
verdict [expr {[dict size $groups] > 0 && [llength $open_outputs] == 0}] \
    "every free spare output open [lrange $open_outputs 0 4]"
if {[dict size $used_spares] > 0} {
    verdict [expr {[llength $half_used] == 0}] \
        "every used spare off its tie on every pin, with its output loaded [lrange $half_used 0 4]"
}

# Nets of a port's tree, through repeaters, and through clock gates where a
# net enters at the clock pin.
proc tree_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $found $net]} {
            continue
        }
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $::repeater_masters $master]
                || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    dict keys $found
}

proc spares_on {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[string match spare_* $name] && ![dict exists $::used_spares $name]} {
                lappend found "$name/[[$iterm getMTerm] getName]"
            }
        }
    }
    lsort -unique $found
}

# Scan nets, from the test ports and the SE and SI pins
set scan_nets [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match "$scan_in_port\\\[*" $name] || $name in [concat $scan_enable $test_ports]} {
        foreach net [tree_nets [$bterm getNet]] {
            dict set scan_nets $net 1
        }
    }
}
set scan_spares {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $scan_master $master]} {
        if {[string match spare_* [$inst getName]]} {
            lappend scan_spares [$inst getName]
        }
        foreach pin {SE SI} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set scan_nets [$iterm getNet] 1
            }
        }
    }
}
lappend scan_spares {*}[spares_on [dict keys $scan_nets]]
verdict [expr {[dict size $scan_nets] > 0 && [llength $scan_spares] == 0}] \
    "no spare a scan flop or on any of [dict size $scan_nets] scan nets [lrange $scan_spares 0 4]"

# Clock nets, from the clock ports and every clock pin but a spare's
set clock_nets [dict create]
foreach clock [dict keys $scan_chains] {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        verdict 0 "clock port $clock found"
        continue
    }
    foreach net [tree_nets [$bterm getNet]] {
        dict set clock_nets $net 1
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            dict set clock_nets [$iterm getNet] 1
        }
    }
}
set clock_spares [spares_on [dict keys $clock_nets]]
foreach net [dict keys $clock_nets] {
    foreach iterm [$net getITerms] {
        if {[dict exists $used_spares [[$iterm getInst] getName]]} {
            lappend clock_spares "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {[dict size $clock_nets] > 0 && [llength $clock_spares] == 0}] \
    "no spare on any of [dict size $clock_nets] clock nets [lrange $clock_spares 0 4]"

# Placement status and dont_touch. The DEF writes FIRM as FIXED and keeps no
# dont_touch, so both are read from the list that the placement stage writes
# from its database.
set loose {}
dict for {group insts} $groups {
    foreach inst $insts {
        if {![$inst isFixed]} {
            lappend loose [$inst getName]
        }
    }
}
verdict [expr {$spare_count > 0 && [llength $loose] == 0}] "every spare fixed in the DEF [lrange $loose 0 4]"

if {[info exists ::env(SPARE_STATUS)]} {
    set listed [dict create]
    set tie_nets [dict create]
    if {[file readable $::env(SPARE_STATUS)]} {
        set handle [open $::env(SPARE_STATUS)]
        foreach line [split [read $handle] \n] {
            switch -- [lindex $line 0] {
                cell { dict set listed [lindex $line 1] [lrange $line 2 3] }
                net { dict set tie_nets [lindex $line 1] [lindex $line 2] }
            }
        }
        close $handle
    }
    set not_firm {}
    set touchable {}
    dict for {name kind} $spare_kind {
        if {![dict exists $listed $name]} {
            lappend not_firm "$name unlisted"
            continue
        }
        lassign [dict get $listed $name] status dont_touch
        if {$status ne "FIRM"} {
            lappend not_firm "$name $status"
        }
        if {$dont_touch != ($kind ne "dff")} {
            lappend touchable "$name $dont_touch"
        }
    }
    foreach name [dict keys $listed] {
        if {![dict exists $spare_kind $name]} {
            lappend not_firm "$name not in the DEF"
        }
    }
    foreach group [dict keys $groups] {
        if {![dict exists $tie_nets spare_${group}_tie] || [dict get $tie_nets spare_${group}_tie] != 1} {
            lappend touchable "spare_${group}_tie"
        }
    }
    verdict [expr {$spare_count > 0 && [llength $not_firm] == 0}] \
        "every spare FIRM in [file tail $::env(SPARE_STATUS)] [lrange $not_firm 0 4]"
    verdict [expr {$spare_count > 0 && [llength $touchable] == 0}] \
        "every spare and tie net dont_touch but the flops, which are free [lrange $touchable 0 4]"
} else {
    puts "note  FIRM and dont_touch of the spares not checked: the DEF holds neither, and no status list was given"
}

# RESULT
if {$failures > 0} {
    puts "$failures checks failed"
    exit 1
}
puts "all checks passed"
