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

# Replacement macros at each level
set macro_counts {vla_partition 4 vla_top 8}
set macro_pattern {^u_(local|shared)_mem[./]u_bank([01])_(half|slice)([0-3])[./]u_macro$}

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

if {![dict exists $macro_counts $level]} {
    fail "unknown level $level"
}
if {![dict exists {slow SS fast FF} $corner]} {
    fail "CORNER must be slow or fast, not $corner"
}
set tag [dict get {slow SS fast FF} $corner]
set check [dict get {slow setup fast hold} $corner]
set side [dict get {slow max fast min} $corner]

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
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        puts stderr "unannotated: [string trim $line]"
        incr bare
    }
}
if {$bare > 0 || ![regexp {Found 0 partially} $annotation]} {
    fail "$bare loaded drivers lack parasitics in $spef"
}

# MACROS
proc worst {args} {
    global side
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    list [format %.1f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]]
}

set macros [get_cells -hierarchical -filter "ref_name == $master" *]
set expected [dict get $macro_counts $level]
if {[llength $macros] != $expected} {
    fail "$level holds [llength $macros] $master instances, not $expected"
}

set found 0
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set name [get_full_name $macro]
    if {![regexp $macro_pattern $name -> memory bank unit index]} {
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

    set from_output [worst -from $outputs]
    set into_input [worst -to $inputs]
    if {![llength $from_output] || ![llength $into_input]} {
        fail "$name: no $check path from rd_out or into its inputs at $tag"
    }
    lassign $from_output output_slack output_end
    lassign $into_input input_slack - input_start
    puts [join [list macro $level $tag $check $name $assumed $output_slack $output_end $input_slack $input_start] \t]
    incr found
}

set design_worst [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
puts [join [list design $level $tag $check $design_worst] \t]
puts "memory_table: $found macros of $level timed at $tag"
