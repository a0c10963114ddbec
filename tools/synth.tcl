array set option {blackbox {} effort medium}
array set option $argv
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# LIBRARIES
read_liberty {*}$option(libraries)
read_liberty {*}$option(macros)
set_dont_use $option(dont_use)

# SOURCES
foreach module $option(blackbox) {
    read_rtl -blackbox $module
}
read_rtl -top $option(top) {*}$option(files)

# SETTINGS
# Registers keep their RTL names and are never merged or inverted, because the
# register-by-register proof against the RTL and the scan swap both need them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# Paths get 5% beyond the layout's own derate, as room for what placement and
# the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# CONSTRAINTS
read_sdc -read_dir $option(sdc_dir) $option(sdc)

# The clock gates are the RTL's own. One that is always enabled would be
# dropped without this.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "ICGx1_ASAP7_75t_R"} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -effort $option(effort) -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_self_check > $out/synth_self_check.txt

# CELLS BY UNIT AND THRESHOLD
# A unit is an instance path of one or two levels below the top.
array set unit_cells {}
array set flavor_cells {R 0 L 0 SL 0}
set logic_cells 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_macro]} continue
    incr logic_cells
    set path [split [get_full_name $cell] /]
    set depth [expr {min([llength $path] - 1, 2)}]
    for {set level 0} {$level <= $depth} {incr level} {
        set unit [expr {$level ? [join [lrange $path 0 $level-1] /] : "(all)"}]
        incr unit_cells($unit)
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavor]} {
        incr flavor_cells($flavor)
    }
}
set report [open $out/synth_units.txt w]
puts $report [format "%-40s %8s" unit cells]
foreach unit [lsort [array names unit_cells]] {
    puts $report [format "%-40s %8d" $unit $unit_cells($unit)]
}
close $report
set report [open $out/synth_flavors.txt w]
puts $report [format "%-8s %8s %7s" flavor cells share]
foreach flavor {SL L R} {
    puts $report [format "%-8s %8d %6.1f%%" $flavor $flavor_cells($flavor) \
        [expr {100.0 * $flavor_cells($flavor) / max($logic_cells, 1)}]]
}
puts $report [format "%-8s %8d" total $logic_cells]
close $report

# NETLIST
write_netlist -flat -paths $option(netlist)
write_register_record -flat $out/synth_registers.tsv
