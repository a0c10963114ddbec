source flow/load.tcl
load_design 4_global_place
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN FLOPS BY CLOCK
set domains {}
foreach inst [$block getInsts] {
    if {![regexp $scan_master [[$inst getMaster] getName]]} {
        continue
    }
    set clocks {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
        lappend clocks [get_name $clock]
    }
    if {[llength $clocks] != 1} {
        error "scan flop [$inst getName] is clocked by {$clocks}"
    }
    set box [$inst getBBox]
    dict lappend domains [lindex $clocks 0] [list $inst [$box xCenter] [$box yCenter]]
}

# CHAIN ORDER BY LOCATION
# Each chain takes one band of rows and runs out along its lower half and
# back along its upper half, so both ends lie on the side of the scan pins.
set chains {}
foreach {clock ports} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "no scan flops on clock $clock"
    }
    set flops [lsort -real -index 2 [dict get $domains $clock]]
    set count [llength $ports]
    set band [expr {int(ceil([llength $flops] / double($count)))}]
    if {$band > $scan_chain_max} {
        error "$clock chains would hold $band flops, over $scan_chain_max"
    }
    foreach port $ports {
        set members [lrange $flops 0 [expr {$band - 1}]]
        set flops [lrange $flops $band end]
        set half [expr {[llength $members] / 2}]
        set outward [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set inward [lsort -real -index 1 [lrange $members $half end]]
        if {$scan_start eq "right"} {
            set outward [lreverse $outward]
        } else {
            set inward [lreverse $inward]
        }
        dict set chains $port [concat $outward $inward]
    }
    dict unset domains $clock
}
if {[dict size $domains] > 0} {
    error "scan flops on clocks without chains: [dict keys $domains]"
}

# STITCHING
# SDFH has only QN, so every stage inverts the shifted data.
proc net_of {iterm block} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the netlist. A tie cell goes with its net
# once it drives nothing else.
proc drive_scan_out {port net} {
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set drivers [$tied getITerms]
        if {[llength $drivers] == 1} {
            set tie [[lindex $drivers 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
}

set report [open $build/reports/scan_chains.rpt w]
foreach {port members} $chains {
    set scan_in [$block findBTerm "$scan_in_port\[$port\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan ports for chain $port"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$port\]"]
        $scan_in connect $net
    }
    foreach member $members {
        set inst [lindex $member 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set net [net_of [$inst findITerm QN] $block]
        puts $report "$port [$inst getName] [expr {[lindex $member 1] / double($dbu)}] [expr {[lindex $member 2] / double($dbu)}]"
    }

    drive_scan_out $scan_out $net
    puts "chain $port: [llength $members] flops on $scan_in_port\[$port\] to $scan_out_port\[$port\],\
        [llength $members] inversions"
}
close $report

# PARTITION CHAINS
# The partitions' scan inputs are wired in the netlist, their outputs are
# brought to the top's scan outputs here.
if {[info exists scan_partitions]} {
    foreach {name base} $scan_partitions {
        set inst [$block findInst $name]
        for {set chain 0} {$chain < $partition_chains} {incr chain} {
            set output [$inst findITerm "$scan_out_port\[$chain\]"]
            set port [$block findBTerm "$scan_out_port\[[expr {$base + $chain}]\]"]
            drive_scan_out $port [net_of $output $block]
        }
        puts "chains $base to [expr {$base + $partition_chains - 1}] run through $name"
    }
}

save_stage 5_scan_stitch
