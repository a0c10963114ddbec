set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set out      $::env(HANDOFF_DIR)
source flow/settings/$level.tcl
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
# As in the flow's own sessions, but the partitions come in through their
# hand-off views of this corner alone. The flow reads the slow view at every
# corner, and a second view of the same cell would take over its arcs.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach view $::env(BLOCK_VIEWS) {
    read_lef $view.lef
}
foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*]]
        read_liberty [lindex $libs 0]
    }
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
foreach view $::env(BLOCK_VIEWS) {
    read_liberty ${view}_$corner.lib
}
read_db $::env(DATABASE)

# TIMER
# The hook sets the router's timer to read each gate as sign-off's timer does,
# so that the model gives sign-off's figures.
source $::env(MODEL_TIMER_HOOK)

# CONSTRAINTS
# Functional mode without the driving cells, as for the partition's views.
set ::clock_tree_built 1
set ::skip_driving_cell 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The SPEF of this corner comes from the hand-off's own extraction, which
# reads the layout as sign-off does. The router's extraction reads about 7%
# more wire capacitance, and a model written on it is optimistic in hold.
read_spef $out/${design_top}_$corner.spef

# TIMING MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min_max -format end -group_path_count 1 -digits 1
write_timing_model -library_name ${design_top}_$corner $out/${design_top}_$corner.lib

# SDC FOR THE CHIP
# The port budgets count from the mean clock arrival at the level's registers.
# The chip's timer has no helper to find it, so each mode's SDC names the
# register clock pin that this corner puts nearest the mean.
if {[info exists ::env(SDC_MODES)]} {
    foreach mode $::env(SDC_MODES) {
        set_case_analysis [expr {$mode eq "shift"}] [get_ports $test_ports]
        set file [open constraints/$level.$mode.sdc]
        set text [read $file]
        close $file
        set note "# Budgets count from the register clock pin nearest the mean clock arrival\n# at the slow corner of the routed layout.\n"
        if {[regsub -line {^source /opt/signoff/sdc\.tcl\n} $text $note text] != 1} {
            error "constraints/$level.$mode.sdc does not source the budget helper"
        }
        foreach clock [regexp -all -inline {\[at_mean_arrival [a-z_]+\]} $text] {
            set name [lindex [string trim $clock {[]}] 1]
            set reference [get_full_name [lindex [at_mean_arrival $name] 3]]
            puts "$mode: budgets on $name count from $reference"
            set text [string map [list $clock "\[list -clock $name -reference_pin \[get_pins {$reference}\]\]"] $text]
        }
        if {[string first at_mean_arrival $text] >= 0} {
            error "constraints/$level.$mode.sdc still calls at_mean_arrival"
        }
        set file [open $out/$level.$mode.sdc w]
        puts -nonewline $file $text
        close $file
    }
}
