set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set tag [dict get {slow SS typical TT fast FF} $corner]
set copies {u_part_nw u_part_ne u_part_sw u_part_se}
set failures {}
set out [open $report w]

proc note {text} {
    puts $::out $text
    puts $text
}

proc fail {text} {
    lappend ::failures $text
    note "FAIL flat timing $::mode mode $::corner corner: $text"
}

# Mean and span of a clock's arrival over the top's own flops, each midway
# between its early and late arrival. Macros and clock gates are left out.
proc top_arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[regexp {^u_part_} [get_full_name $pin]]} continue
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        with_output_to_variable arrival { report_arrival $pin }
        if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> edge_clock early late]} {
            error "no rising clock arrival at [get_full_name $pin]"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $times]} { error "no register of the top on $clock" }
    list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc input {path} {
    if {![file isfile $path]} { error "missing $path" }
    return $path
}

if {[catch {
    set_thread_count $::env(THREADS)

    # LIBRARIES
    # The same views as sign-off: its copies of the SEQ libraries, whose clock
    # gate arcs carry no condition, and the kit's for the rest.
    set kit $::env(PLATFORM_DIR)/lib/NLDM
    set stripped $::env(TOP_DIR)/liberty$kit
    foreach vt {RVT LVT SLVT} {
        read_liberty [input $kit/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz]
        read_liberty [input $kit/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
        read_liberty [input $kit/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz]
        read_liberty [input $stripped/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
        read_liberty [input $kit/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz]
    }
    read_liberty [input $kit/fakeram_256x64.lib]

    # NETLISTS
    read_verilog [input $::env(TOP_DIR)/layout/final.v]
    read_verilog [input $::env(PARTITION_DIR)/layout/final.v]
    link_design vla_top
    foreach copy $copies {
        if {[get_cells -quiet $copy/*] eq ""} { error "partition copy $copy is not linked to its netlist" }
    }

    # PARASITICS
    set spefs [list [input $::env(TOP_DIR)/parasitics/$tag.spef] {}]
    foreach copy $copies {
        lappend spefs [input $::env(PARTITION_DIR)/parasitics/$tag.spef] $copy
    }
    foreach {spef path} $spefs {
        if {$path eq ""} { read_spef $spef } else { read_spef -path $path $spef }
    }

    # CONSTRAINTS
    # The top's sign-off sees the partitions as Liberty models, so its port
    # budgets count from the mean clock arrival over the top's own registers.
    # The partitions' clock pins are cut while the SDC is read to keep their
    # registers out of that mean, and joined again before any path is timed.
    set ::clock_tree_built 1
    set_disable_timing [get_pins [lmap copy $copies { string cat $copy/core_clk }]]
    source [input $::env(SDC)]
    set top_mean [mean_clock_arrival core_clk]
    set reached [lsearch -all -regexp [lmap pin [all_registers -clock core_clk -clock_pins] { get_full_name $pin }] {^u_part_}]
    if {[llength $reached]} { error "[llength $reached] partition registers kept their clock while the SDC was read" }
    unset_disable_timing [get_pins [lmap copy $copies { string cat $copy/core_clk }]]
    set_propagated_clock [all_clocks]
    set all_mean [mean_clock_arrival core_clk]

    # The SDC sets loads after the parasitics, which are timed wrongly until
    # the parasitics are read again.
    foreach {spef path} $spefs {
        if {$path eq ""} { read_spef $spef } else { read_spef -path $path $spef }
    }

    # PARTITION MODE
    # The partitions' views and their own sign-off assume the clock period and
    # the test pin values of their SDC for this mode. Here those pins are driven
    # by the top, so the values must arrive at every load inside each copy.
    set partition_sdc [read [set file [open [input $::env(PARTITION_SDC)]]]]
    close $file
    if {![regexp -line {^create_clock -name core_clk -period (\S+) } $partition_sdc -> partition_period]} {
        error "no core_clk period in $::env(PARTITION_SDC)"
    }
    set cases [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports \{([^\}]*)\}\]} $partition_sdc]
    if {![llength $cases]} { error "no case analysis in $::env(PARTITION_SDC)" }
    set top_period [get_property [get_clocks core_clk] period]
    if {abs($top_period - $partition_period) > 0.01} {
        fail [format "core_clk has a period of %.0f ps at the top and %.0f ps in the partition" $top_period $partition_period]
    }
    set held 0
    foreach {line value ports} $cases {
        foreach copy $copies {
            foreach port $ports {
                set loads [get_pins -quiet -of_objects [get_nets -quiet $copy/$port] -filter "is_hierarchical == false"]
                if {![llength $loads]} { error "no loads on $copy/$port" }
                foreach load $loads {
                    if {[sta::pin_sim_logic_value $load] ne $value} {
                        fail "[get_full_name $load] is not held at $value, as the partition's $mode mode sets $port"
                    } else {
                        incr held
                    }
                }
            }
        }
    }
    note [format "partition %s mode: core_clk %.0f ps, %d loads of %s held by the top" \
        $mode $partition_period $held [join [lsort -unique [concat {*}[lmap {line value ports} $cases { set ports }]]] {, }]]

    # ANNOTATION
    # A driver whose net reaches no other pin (an unread input, a spare tie or
    # carry output) has nothing routed and is passed over, as in sign-off.
    # So is an output with no net at all, such as a spare cell's or the unused
    # sum of a full adder.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
            $annotation -> count listed partial rest]} {
        error "report_parasitic_annotation gave no count"
    }
    set drivers [lmap line [split [string trim "$listed\n$rest"] \n] { string trim [string map {\\ {}} $line] }]
    set drivers [lsearch -all -inline -not -exact $drivers {}]
    if {[llength $drivers] != $count + $partial} {
        error "report_parasitic_annotation lists [llength $drivers] drivers against its count of [expr {$count + $partial}]"
    }
    set dangling 0
    set loaded {}
    foreach driver $drivers {
        set object [get_ports -quiet $driver]
        if {$object eq ""} { set object [get_pins -quiet $driver] }
        set net [get_nets -quiet -of_objects $object]
        if {$object ne "" && $net eq ""} {
            incr dangling
        } elseif {$object ne "" && $net ne ""
            && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
            incr dangling
        } else {
            lappend loaded $driver
        }
    }
    note "parasitics: $count unannotated and $partial partially annotated drivers, $dangling of them on nets with no load"
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded nets without parasitics, driven from [join [lrange $loaded 0 4] {, }]"
    }

    # REFERENCE
    # Every port delay must name a register of the top as its reference.
    set written [file rootname $report].sdc
    write_sdc -no_timestamp $written
    set references {}
    set bare 0
    foreach line [split [read [set file [open $written]]] \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {[regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} {
            dict incr references $pin
        } else {
            incr bare
        }
    }
    close $file
    note [format "mean clock arrival of core_clk: %.1f ps over the top's registers, %.1f ps over all registers" \
        $top_mean $all_mean]
    foreach clock {core_clk ring_clk} {
        lassign [top_arrivals $clock] count mean earliest latest
        note [format "clock arrival of %s over the top's %d registers: mean %.1f ps, %.1f to %.1f ps" \
            $clock $count $mean $earliest $latest]
    }
    dict for {pin count} $references {
        with_output_to_variable arrival { report_arrival [get_pins $pin] }
        if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> clock early late]} {
            error "no rising clock arrival at reference $pin"
        }
        note [format "reference of %s for %d port delays: %s, clock arrival %.1f ps (%.1f to %.1f)" \
            $clock $count $pin [expr {($early + $late) / 2}] $early $late]
        if {[regexp {^u_part_} $pin]} { fail "port budgets count from $pin inside a partition" }
    }
    if {$bare > 0 || ![dict size $references]} { fail "$bare port delays without a reference pin" }

    # CLOCKS AND ENDPOINTS
    # Inside a partition every register must be clocked and every endpoint
    # constrained, spare flops aside, whose clock pin is tied low. A loose pin of the top passes only when it is listed here
    # for the mode, and a listed pin that is no longer loose fails, so the list
    # cannot go stale.
    set listed {
        bundle_data[0] {
            func
            "bit 0 of the bundle is reserved and ignored (Dillweed-VLA interface, Bundle format), so the port has no load and its input delay ends on the port itself"
        }
    }
    with_output_to_variable loose { check_setup -verbose -no_clock -unconstrained_endpoints }
    set loose_inside 0
    set loose_top {}
    set spare_clocks 0
    foreach line [split $loose \n] {
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            if {[regexp {(^|/)spare_[^/]+_dff_[0-9]+/CLK$} $pin]} {
                incr spare_clocks
            } elseif {[regexp {^u_part_} $pin]} { incr loose_inside } else { lappend loose_top $pin }
        } elseif {![regexp {^Warning: There (is|are) \d+ (unconstrained endpoints?|unclocked register/latch pins?)\.$} $line]
                  && [string trim $line] ne ""} {
            error "unparsed check_setup line: $line"
        }
    }
    note "spare flops with their clock on a tie, untimed as they serve nothing: $spare_clocks"
    note "unclocked or unconstrained: $loose_inside pins inside the partitions, [llength $loose_top] in the top[expr {[llength $loose_top] ? " ([join $loose_top {, }])" : ""}]"
    if {$loose_inside > 0} { fail "$loose_inside unclocked or unconstrained pins inside the partitions" }
    foreach pin $loose_top {
        if {[dict exists $listed $pin] && $mode in [lindex [dict get $listed $pin] 0]} {
            note "loose top pin $pin, listed for $mode mode: [lindex [dict get $listed $pin] 1]"
        } else {
            fail "unclocked or unconstrained top pin $pin is not listed for $mode mode"
        }
    }
    dict for {pin entry} $listed {
        if {$mode in [lindex $entry 0] && $pin ni $loose_top} { fail "listed top pin $pin is no longer unclocked or unconstrained in $mode mode" }
    }

    # PATH CLASSES
    set top_registers {}
    foreach copy $copies { set registers($copy) {} }
    foreach register [all_registers] {
        set name [get_full_name $register]
        if {[regexp {^(u_part_[a-z]+)/} $name -> copy] && $copy in $copies} {
            lappend registers($copy) $register
        } else {
            lappend top_registers $register
        }
    }
    set partition_registers [concat {*}[lmap copy $copies { set registers($copy) }]]

    set classes {}
    foreach copy $copies {
        lappend classes "partition $copy" [list -from $registers($copy) -to $registers($copy)] 1
    }
    lappend classes "partition to top" [list -from $partition_registers -to $top_registers] 1
    lappend classes "top to partition" [list -from $top_registers -to $partition_registers] 1
    foreach copy $copies {
        set others [concat {*}[lmap other $copies { if {$other eq $copy} continue; set registers($other) }]]
        lappend classes "$copy to others" [list -from $registers($copy) -to $others] 0
    }
    lappend classes "top" [list -from $top_registers -to $top_registers] 1
    lappend classes "from inputs" [list -from [all_inputs]] 1
    lappend classes "to outputs" [list -to [all_outputs]] 1

    note [format "%-22s %-5s %9s  %s" class check "slack ps" path]
    foreach {side check} {max setup min hold} {
        set worst ""
        foreach {class filter must} $classes {
            set path_end [lindex [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -sort_by_slack] 0]
            if {$path_end eq ""} {
                note [format "%-22s %-5s %9s" $class $check none]
                if {$must} { fail "no $check path in class $class" }
                continue
            }
            set slack [get_property $path_end slack]
            if {![string is double -strict $slack]} { error "unreadable $check slack '$slack' in class $class" }
            set from [get_full_name [get_property $path_end startpoint]]
            set to [get_full_name [get_property $path_end endpoint]]
            note [format "%-22s %-5s %9.1f  %s -> %s" $class $check $slack $from $to]
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $class $from $to] }
        }

        # Every path end at this corner must fall in some class.
        set overall [worst_slack -$side]
        if {![string is double -strict $overall]} { error "unreadable worst $check slack '$overall'" }
        if {$worst eq "" || abs($overall - [lindex $worst 0]) > 0.05} {
            fail [format "worst %s slack %.1f ps lies outside every class" $check $overall]
        }
        if {$overall < 0} {
            lassign $worst slack class from to
            fail [format "negative %s slack %.1f ps, worst in class %s from %s to %s" $check $overall $class $from $to]
        }
    }

    # CHAIN ENDS
    # The top's stitch log gives each chain its partition copy, or the top for
    # its own chains. Each scan_in must reach exactly one flop and each
    # scan_out be reached from exactly one, on the owner's side.
    if {$mode eq "shift"} {
        set owners {}
        set log [open [input $::env(STITCH_LOG)]]
        foreach line [split [read $log] \n] {
            if {[regexp {^chain (\d+): \d+ flops on scan_in\[(\d+)\] to scan_out\[(\d+)\], \d+ inversions$} \
                    $line -> chain first last]} {
                if {$first != $chain || $last != $chain} { error "stitch log: chain $chain runs from scan_in\[$first\] to scan_out\[$last\]" }
                set chains [list $chain]
                set owner top
            } elseif {[regexp {^chains (\d+) to (\d+) run through (\S+)$} $line -> first last owner]} {
                if {$owner ni $copies} { error "stitch log: chains run through unknown $owner" }
                set chains {}
                for {set chain $first} {$chain <= $last} {incr chain} { lappend chains $chain }
            } elseif {[regexp {^chain} $line]} {
                error "unparsed stitch log line: $line"
            } else {
                continue
            }
            foreach chain $chains {
                if {[dict exists $owners $chain]} { error "stitch log: chain $chain given twice" }
                dict set owners $chain $owner
            }
        }
        close $log
        set expected {}
        foreach port [get_ports {scan_in[*]}] { lappend expected [llength $expected] }
        set numbers [lsort -integer [dict keys $owners]]
        if {![llength $expected] || $numbers ne $expected} {
            error "stitch log gives chains [join $numbers { }], the top has [llength $expected] scan_in ports"
        }

        note [format "%-5s %-9s %8s %8s  %s" chain owner "in ps" "out ps" "first flop, last flop"]
        set worst_in {}
        set worst_out {}
        foreach chain $numbers {
            set owner [dict get $owners $chain]
            set port_in [get_ports "scan_in\[$chain\]"]
            set port_out [get_ports "scan_out\[$chain\]"]
            set firsts [get_fanout -from $port_in -endpoints_only -flat]
            set lasts [get_fanin -to $port_out -startpoints_only -flat]
            if {[llength $firsts] != 1 || [llength $lasts] != 1} {
                fail "chain $chain: scan_in reaches [llength $firsts] endpoints and scan_out [llength $lasts] startpoints"
                continue
            }
            set first [get_full_name $firsts]
            set last [get_full_name $lasts]
            foreach name [list $first $last] {
                set side [expr {[regexp {^(u_part_[a-z]+)/} $name -> copy] ? $copy : "top"}]
                if {$side ne $owner} { fail "chain $chain of $owner ends at $name" }
            }
            set path_in [lindex [find_timing_paths -from $port_in -to $firsts -path_delay min] 0]
            set path_out [lindex [find_timing_paths -from $lasts -to $port_out -path_delay min] 0]
            if {$path_in eq "" || $path_out eq ""} {
                fail "chain $chain: no hold path at one of its ends"
                continue
            }
            set slack_in [get_property $path_in slack]
            set slack_out [get_property $path_out slack]
            if {![string is double -strict $slack_in] || ![string is double -strict $slack_out]} {
                error "unreadable hold slack at the ends of chain $chain"
            }
            note [format "%-5d %-9s %8.1f %8.1f  %s, %s" $chain $owner $slack_in $slack_out \
                [regsub {/SI$} $first {}] [regsub {/CLK$} $last {}]]
            if {$slack_in < 0 || $slack_out < 0} { fail "hold missed at an end of chain $chain" }
            if {$worst_in eq "" || $slack_in < [lindex $worst_in 0]} { set worst_in [list $slack_in $chain] }
            if {$worst_out eq "" || $slack_out < [lindex $worst_out 0]} { set worst_out [list $slack_out $chain] }
        }
        if {$worst_in ne ""} {
            note [format "worst chain-end hold: %.1f ps into chain %d, %.1f ps out of chain %d" {*}$worst_in {*}$worst_out]
        }
    }

    # BOUNDARY SHARES
    # For the worst setup path through each side of each copy, the share spent
    # inside the partition against its 30% of the period, and the rest against
    # the top's 70%. The flat path has no point at the block pin, so the split
    # lies at the first cell pin inside the copy on the way in, and at the last
    # on the way out. The split holds in func for the functional ports and in
    # shift for the chain ends alone, which carry nothing in func.
    set period [get_property [get_clocks core_clk] period]
    foreach copy $copies {
        foreach direction {input output} {
            set pins [lmap pin [get_pins -quiet $copy/* -filter "direction == $direction"] { get_full_name $pin }]
            if {$mode eq "shift"} {
                set pins [lsearch -all -inline -regexp $pins {/scan_(in|out)\[\d+\]$}]
            } else {
                set pins [lsearch -all -inline -not -regexp $pins {/(core_clk|scan_en|test_mode|core_rst_n|scan_(in|out)\[\d+\])$}]
            }
            set path_end [lindex [find_timing_paths -through [get_pins $pins] -path_delay max -group_path_count 1] 0]
            if {$path_end eq ""} {
                fail "no setup path through the ${direction}s of $copy"
                continue
            }
            set points [get_property $path_end points]
            set launch [get_property [lindex $points 0] arrival]
            set arrival [get_property $path_end arrival]
            set boundary ""
            foreach point $points {
                set name [get_full_name [get_property $point pin]]
                if {[string match $copy/* $name] && ($direction eq "output" || $boundary eq "")} {
                    set boundary [get_property $point arrival]
                    set pin $name
                }
            }
            if {$direction eq "input"} {
                set inside [expr {$arrival - $boundary}]
                set outside [expr {$boundary - $launch}]
            } else {
                set inside [expr {$boundary - $launch}]
                set outside [expr {$arrival - $boundary}]
            }
            note [format "%-9s %-6s setup %7.1f ps at %-36s top %5.1f ps (%4.1f%%) partition %5.1f ps (%4.1f%%)" \
                $copy $direction [get_property $path_end slack] $pin \
                $outside [expr {100.0 * $outside / $period}] $inside [expr {100.0 * $inside / $period}]]
        }
    }

    # WORST PATHS
    set paths [file rootname $report].paths
    file delete $paths
    foreach {side check} {max setup min hold} {
        report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1 >> $paths
    }
} message]} {
    fail $message
}

if {[llength $failures]} {
    close $out
    exit 1
}
note "PASS flat timing $mode mode $corner corner"
close $out
