set timing_corners {slow fast}
source flow/load.tcl
load_design 9_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set spef [file join [file dirname $::env(SHARED_INPUTS_SLACK)] [file rootname [file tail $::env(SHARED_INPUTS_SLACK)]].spef]
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $spef
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}

# GATES WITH TWO INPUTS ON ONE NET
# Slack at each listed gate's output under the layout's own timing, setup at
# the slow corner and hold at the fast one.
set names [split [string trim [read [open $::env(SHARED_INPUTS)]]] \n]
set out [open $::env(SHARED_INPUTS_SLACK) w]
set worst_setup 1e9
set worst_hold 1e9
foreach name $names {
    set pin [get_pins -quiet -of_objects [get_cells [string map {\\ {}} $name]] -filter "direction == output"]
    if {[llength $pin] != 1} {
        error "$name has [llength $pin] outputs, not one"
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $out [format "%s\t%.1f\t%.1f" $name $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
close $out
puts [format "shared inputs: %d gates, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [llength $names] $worst_setup $worst_hold]
