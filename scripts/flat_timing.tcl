set corner    $::env(CORNER)
set top_dir   $::env(TOP_DIR)
set block_dir $::env(PARTITION_DIR)
set report    $::env(REPORT)
set platform  $::env(PLATFORM_DIR)
set tag  [dict get {slow SS typical TT fast FF} $corner]
set side [dict get {slow max typical max fast min} $corner]
set copies {u_part_nw u_part_ne u_part_sw u_part_se}
set_thread_count $::env(THREADS)

# LIBRARIES
# As in the layout, the first SIMPLE library by date serves each corner.
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# NETLISTS
read_verilog $top_dir/layout/final.v
read_verilog $block_dir/layout/final.v
link_design vla_top
foreach copy $copies {
    if {[get_cells -quiet $copy] eq "" || [get_cells -quiet $copy/*] eq ""} {
        error "partition copy $copy is not linked to its netlist"
    }
}

# CONSTRAINTS
# The top's constraints cover the whole die. Port budgets then count from
# the mean arrival over the registers of both levels.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Read after the constraints, since a load set later is timed wrongly until
# the parasitics are read again.
read_spef $top_dir/parasitics/$tag.spef
foreach copy $copies {
    read_spef -path $copy $block_dir/parasitics/$tag.spef
}

# WORST PATHS
# The mean arrival behind the port budgets takes in the partitions'
# registers here, which sign-off of the top leaves out, so paths from and
# to the top's ports are reported but judged only there. The verdict is on
# paths from register to register.
set check [dict get {max setup min hold} $side]
set registers [all_registers]
set internal [lindex [find_timing_paths -path_delay $side -from $registers -to $registers \
    -group_path_count 1 -sort_by_slack] 0]
set worst [get_property $internal slack]
set out [open $report w]
puts $out [format "%s %s worst slack %.1f ps from register to register, %.1f ps with the ports, tns %.1f ps" \
    $corner $check $worst [worst_slack -$side] [total_negative_slack -$side]]

# BOUNDARY PATHS
# For the worst path through each side of each copy, the share spent inside
# the partition against its 30% of the period (333 ps), and the rest against
# the top's 70% (778 ps). The flat path has no point at the block pin, so
# the split lies at the first cell pin inside the copy on the way in, and at
# the last on the way out.
set period [get_property [get_clocks core_clk] period]

foreach copy $copies {
    foreach direction {input output} {
        set pins [get_pins -quiet $copy/* -filter "direction == $direction"]
        set pins [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/(core_clk|scan_en|test_mode|core_rst_n)$}]
        set path_end [lindex [find_timing_paths -through [get_pins $pins] -path_delay $side -group_path_count 1] 0]
        if {$path_end eq ""} {
            puts $out [format "%-10s %-6s no constrained path" $copy $direction]
            continue
        }
        set launch [get_property [lindex [get_property $path_end points] 0] arrival]
        set arrival [get_property $path_end arrival]
        set boundary {}
        foreach point [get_property $path_end points] {
            set name [get_full_name [get_property $point pin]]
            set inside_copy [string match $copy/* $name]
            if {($direction eq "input" && $inside_copy && $boundary eq "")
                || ($direction eq "output" && $inside_copy)} {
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
        puts $out [format "%-10s %-6s slack %7.1f ps at %-44s top %6.1f ps (%4.1f%%) partition %6.1f ps (%4.1f%%)" \
            $copy $direction [get_property $path_end slack] $pin \
            $outside [expr {100.0 * $outside / $period}] $inside [expr {100.0 * $inside / $period}]]
    }
}
close $out
report_checks -path_delay $side -from $registers -to $registers -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -digits 1 >> $report
puts [read [open $report]]

if {$worst < 0} {
    puts "flat $check timing at the $corner corner fails: worst slack [format %.1f $worst] ps"
    exit 1
}
