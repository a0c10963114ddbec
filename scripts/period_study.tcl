set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set tag [dict get {slow SS fast FF} $corner]
set copies {u_part_nw u_part_ne u_part_sw u_part_se}

proc input {path} {
    if {![file isfile $path]} { error "missing $path" }
    return $path
}

# LIBRARIES
# Sign-off's copies of the SEQ libraries, whose clock gate arcs carry no
# condition, and the kit's for the rest. The top alone sees each partition
# copy as the partition's timing view at this corner.
set run [expr {$level eq "partition" ? $::env(PARTITION_DIR) : $::env(TOP_DIR)}]
set kit $::env(PLATFORM_DIR)/lib/NLDM
set stripped $run/liberty$kit
foreach vt {RVT LVT SLVT} {
    read_liberty [input $kit/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty [input $kit/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
    read_liberty [input $kit/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty [input $stripped/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    read_liberty [input $kit/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz]
}
read_liberty [input $kit/fakeram_256x64.lib]
if {$level eq "top"} {
    read_liberty [input $::env(VIEW_DIR)/vla_partition_$corner.lib]
}

# CELL ABSTRACTS
# Each level's sign-off takes its masters from the LEFs and leaves the macros
# and partition copies out of the mean clock arrival that its port budgets
# count from. Flat timing reads no LEF, so its mean holds the top's macros.
# Each level follows its own check to keep the figures comparable.
if {$level ne "flat"} {
    set platform $::env(PLATFORM_DIR)
    read_lef [input $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [input $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    read_lef [input $platform/lef/fakeram_256x64.lef]
    if {$level eq "top"} {
        read_lef [input $::env(VIEW_DIR)/vla_partition.lef]
    }
}

# NETLISTS
read_verilog [input $run/layout/final.v]
if {$level eq "flat"} {
    read_verilog [input $::env(PARTITION_DIR)/layout/final.v]
}
link_design [expr {$level eq "partition" ? "vla_partition" : "vla_top"}]
if {$level eq "flat"} {
    foreach copy $copies {
        if {[get_cells -quiet $copy/*] eq ""} { error "partition copy $copy is not linked to its netlist" }
    }
}

# PARASITICS
set spefs [list [input $run/parasitics/$tag.spef] {}]
if {$level eq "flat"} {
    foreach copy $copies {
        lappend spefs [input $::env(PARTITION_DIR)/parasitics/$tag.spef] $copy
    }
}
foreach {spef path} $spefs {
    if {$path eq ""} { read_spef $spef } else { read_spef -path $path $spef }
}

# CONSTRAINTS
# Flat, the partitions' clock pins are cut while the SDC is read, so that the
# top's port budgets count from the mean arrival over the top's own registers
# as in the top's sign-off.
set ::clock_tree_built 1
if {$level eq "flat"} {
    set_disable_timing [get_pins [lmap copy $copies { string cat $copy/core_clk }]]
}
source [input $::env(SDC)]
if {$level eq "flat"} {
    unset_disable_timing [get_pins [lmap copy $copies { string cat $copy/core_clk }]]
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC sets the output loads after the parasitics were read, and those
# nets are timed wrongly until the parasitics are read again. The flat netlist
# is read once only: in sta a second read doubled the partition copies' wire
# capacitance, and a second read of the top's SPEF alone left 1828 of its
# nets without parasitics. Its output port paths therefore miss the SDC's load.
if {$level ne "flat"} {
    read_spef [lindex $spefs 0]
}

# ANNOTATION
# A driver whose net reaches no other pin, or a spare cell's open output,
# has nothing routed and is passed over, as in sign-off.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $annotation -> count listed partial rest]} {
    error "report_parasitic_annotation gave no count"
}
set bare {}
foreach driver [split [string trim "$listed\n$rest"] \n] {
    set driver [string trim [string map {\\ {}} $driver]]
    if {$driver eq ""} continue
    if {[get_ports -quiet $driver] ne ""} {
        set net [get_nets -quiet $driver]
    } elseif {[get_pins -quiet $driver] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
    } else {
        error "unannotated driver $driver not found"
    }
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare $driver
    }
}
if {[llength $bare]} {
    error "[llength $bare] loaded nets without parasitics, driven from [join [lrange $bare 0 4] {, }]"
}

# PATH CLASSES
# Names are matched without the partition copy's prefix. A path between a
# copy and the top is a boundary path, named by the top's unit on it.
proc unit_class {name} {
    foreach {pattern class} {
        {u_alu\.result\[\d+\]\$\S*/(SE|SI)$}  {alu scan mux}
        {u_alu\.result\[\d+\]\$\S*/D$}        {alu}
        {u_cordic\.(iterate|final)_}          {cordic iterations}
        {u_cordic\.(gain_|magnitude|angle)}   {cordic gain}
        {u_cordic\.}                          {cordic fold}
        {u_mac\.}                             {mac}
        {u_regbank\.}                         {register bank}
        {\.(alu_[ab]|mac_[ab]|cordic_[xy]|store_operand|shuffle_source)\[}  {operand select}
        {u_macro/}                            {macro inputs}
    } {
        if {[regexp $pattern $name]} { return $class }
    }
    return ""
}

proc path_class {from to} {
    set from [string map {\\ {}} $from]
    set to [string map {\\ {}} $to]
    set ends [list $from $to]
    set inside [lmap name $ends { expr {$::level eq "partition" || [regexp {^u_part_[a-z]+/} $name]} }]
    set ports [lmap name $ends { expr {[string first / $name] < 0} }]

    if {$::level eq "partition"} {
        if {1 in $ports} { return "partition ports" }
    } else {
        foreach name $ends is_port $ports {
            if {!$is_port} continue
            if {[regexp {^[sm]_axis_} $name]} { return "top stream ports" }
            if {[regexp {^(bundle_|flag_)} $name]} { return "top bundle ports" }
            return "top other ports"
        }
        if {[lindex $inside 0] != [lindex $inside 1]} {
            set top_end [lindex $ends [lsearch $inside 0]]
            if {[regexp {^u_transport\.} $top_end]} { return "broadcast" }
            if {[regexp {^u_shuffle\.} $top_end]} { return "shuffle" }
            return "partition ports"
        }
    }

    if {[regexp {u_macro/clk$} $from]} { return "macro read" }
    set bare_to [regsub {^u_part_[a-z]+/} $to {}]
    set bare_from [regsub {^u_part_[a-z]+/} $from {}]
    set class [unit_class $bare_to]
    if {$class eq "operand select" && [unit_class $bare_from] eq "register bank"} { return "register bank" }
    if {$class eq "" || $class eq "macro inputs"} {
        set start_class [unit_class $bare_from]
        if {$start_class ni {"" "macro inputs" "alu scan mux" "operand select"}} { set class $start_class }
    }
    if {$class ne ""} { return $class }
    if {[regexp {shuffle} $bare_from] || [regexp {shuffle} $bare_to]} { return "shuffle" }
    return "other"
}

# ENDPOINTS
# Setup is judged at the slow corner and hold at the fast one. The worst
# path of the other check is kept beside them. Endpoints up to the slack
# limit are listed, so that a class that passes still shows its worst path.
set limit 0.0
if {[info exists ::env(SLACK_LIMIT)] && $::env(SLACK_LIMIT) ne ""} {
    set limit $::env(SLACK_LIMIT)
}
set judged [dict get {slow max fast min} $corner]
set other [dict get {max min min max} $judged]
set out [open $report w]
puts $out [join {check endpoint startpoint slack_ps class} \t]
set failing 0
foreach path_end [find_timing_paths -path_delay $judged -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} { error "unreadable slack '$slack'" }
    if {$slack >= $limit} continue
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    puts $out [join [list [dict get {max setup min hold} $judged] $to $from [format %.1f $slack] [path_class $from $to]] \t]
    if {$slack < 0} {
        incr failing
    }
}
close $out

set worst [open [file rootname $report].worst.tsv w]
puts $worst [join {check slack_ps startpoint endpoint class} \t]
foreach side [list $judged $other] {
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} { error "no [dict get {max setup min hold} $side] path" }
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    puts $worst [join [list [dict get {max setup min hold} $side] [format %.1f [get_property $path_end slack]] \
        $from $to [path_class $from $to]] \t]
}
close $worst

set paths [file rootname $report].paths
report_checks -path_delay $judged -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay $other -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $paths

puts "period study $level $mode $corner: $failing failing endpoints, unannotated drivers $count, partial $partial"
