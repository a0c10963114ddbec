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
        if {[regexp $::repeater_masters [[$inst getMaster] getName]]} {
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
# layout reads as its placement did.
if {$level eq "vla_partition"} {
    set core [$block getCoreArea]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set measured [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    verdict [expr {abs($measured - $target_utilization) <= $utilization_tolerance}] [format \
        "utilization %.1f %%, target %.0f %% within %.0f points" $measured $target_utilization $utilization_tolerance]
    verdict [expr {$utilization == $target_utilization}] "outline sized for $utilization %"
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
                    set ending [$term getName]
                } elseif {[[$term getMTerm] getName] eq "SI"} {
                    lappend flop [$term getInst]
                }
            }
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

# RESULT
if {$failures > 0} {
    puts "$failures checks failed"
    exit 1
}
puts "all checks passed"
