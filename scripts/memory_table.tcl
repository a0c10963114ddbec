# Worst slacks at the SRAM macro pins of one level at one corner, from its last whole sign-off run.

# SETTINGS
set level    $::env(LEVEL)
set corner   $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set run      build/signoff/$level
if {[info exists ::env(SIGNOFF_RUN)]} {
    set run $::env(SIGNOFF_RUN)
}
set master fakeram_256x64

proc fail {message} {
    puts stderr "memory_table: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing or empty: $path"
    }
    return $path
}

if {$level ni {vla_partition vla_top}} {
    fail "unknown level $level"
}
if {![dict exists {slow SS fast FF} $corner]} {
    fail "CORNER must be slow or fast, not $corner"
}
set tag [dict get {slow SS fast FF} $corner]

# LIBRARIES
suppress_msg 1212 1010
# The first library by date of each group, as the flow reads them. The cells
# come first because the first library sets the time unit.
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]]
        if {![llength $libs]} {
            fail "no $group ${vt}VT $tag library in $platform/lib/NLDM"
        }
        read_liberty [lindex $libs 0]
    }
}
read_liberty [need $platform/lib/NLDM/$master.lib]
if {$level eq "vla_top"} {
    read_liberty [need build/vla_partition/vla_partition_$corner.lib]
}

# ROUTED LAYOUT
set netlist [need $run/layout/final.v]
set spef [need $run/parasitics/$tag.spef]
read_verilog $netlist
if {![link_design $level]} {
    fail "cannot link $level from $netlist"
}

proc read_parasitics {spef} {
    if {[catch {read_spef $spef} message]} {
        fail "cannot read $spef: $message"
    }
}

# The SDC asks for the mean clock arrival through the tree, so the parasitics
# are read before it. They are read again after it, because the timer keeps
# the reduced net models from that first query and misses the later loads.
read_parasitics $spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {[catch {read_sdc [need constraints/$level.func.sdc]} message]} {
    fail "constraints/$level.func.sdc: $message"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef

# A driver that reaches no load has no wire and no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    fail "cannot read the parasitic annotation report"
}
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
        continue
    }
    # A spare cell's open output has no net, which the timer gives as NULL.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
        set net ""
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        puts stderr "unannotated: [string trim $line]"
        incr bare
    }
}
if {$bare > 0 || ![regexp {Found 0 partially} $annotation]} {
    fail "$bare loaded drivers lack parasitics in $spef"
}

# MACROS
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set slack [$end slack]
    # An unconstrained path reports an infinite slack.
    if {![string is double -strict $slack] || abs($slack) > 1e-6} {
        return {}
    }
    list [format %.1f [expr {$slack * 1e12}]] [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]]
}

set memory [dict get {vla_partition u_local_mem vla_top u_shared_mem} $level]
set units [dict get {vla_partition {half0 half1} vla_top {slice0 slice1 slice2 slice3}} $level]
set macros {}
foreach bank {0 1} {
    foreach unit $units {
        set macro [get_cells -quiet $memory.u_bank${bank}_$unit.u_macro]
        if {$macro eq ""} {
            set macro [get_cells -quiet $memory/u_bank${bank}_$unit/u_macro]
        }
        if {$macro eq "" || [get_property $macro ref_name] ne $master} {
            fail "no $master at $memory.u_bank${bank}_$unit.u_macro in $netlist"
        }
        lappend macros $macro
    }
}
set all_macros [get_cells -hierarchical -filter "ref_name == $master" *]
if {[llength $all_macros] != [llength $macros]} {
    fail "$level holds [llength $all_macros] $master instances, not [llength $macros]"
}

# Setup and hold are both reported at each corner. The limits check setup at
# SS and hold at both, the other figures are given for the margin.
foreach macro $macros {
    set name [get_full_name $macro]
    if {![regexp {u_bank([01])_(half|slice)([0-3])} $name -> bank unit index]} {
        fail "macro $name is not a bank of the local or shared memory"
    }
    set low [expr {$unit eq "slice" && $index >= 2 ? 128 : 0}]
    set assumed "bank$bank\[[expr {$low + 127}]:$low\]"

    set outputs {}
    set inputs {}
    foreach pin [get_pins -of_objects $macro] {
        set port [get_property $pin lib_pin_name]
        if {[string match rd_out* $port]} {
            lappend outputs $pin
        } elseif {[regexp {^(addr_in|wd_in|we_in|ce_in)} $port]} {
            lappend inputs $pin
        }
    }
    if {[llength $outputs] != 64 || [llength $inputs] != 74} {
        fail "$name has [llength $outputs] rd_out and [llength $inputs] input pins, not 64 and 74"
    }

    set fields [list macro $level $tag $name $assumed]
    foreach {direction pins} [list from $outputs to $inputs] {
        foreach delay {max min} {
            set path [worst $delay -$direction $pins]
            if {![llength $path]} {
                fail "$name: no $delay path $direction its pins at $tag"
            }
            lassign $path slack end start
            lappend fields $slack [expr {$direction eq "from" ? $end : $start}]
        }
    }
    puts [join $fields \t]
}

set design_setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
set design_hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts [join [list design $level $tag $design_setup $design_hold] \t]
puts "memory_table: [llength $macros] macros of $level timed at $tag"
