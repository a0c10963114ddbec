source scripts/handoff_load.tcl
set side $::env(SIDE)

# DESIGN
# The model side puts the level's Liberty model in a shell with the same
# ports.
if {$side eq "routed"} {
    read_routed
} else {
    require_file $views/${level}_$corner.lib
    require_file $::env(SHELL_NETLIST)
    read_liberty $views/${level}_$corner.lib
    read_verilog $::env(SHELL_NETLIST)
    link_design ${level}_shell
}

# CONSTRAINTS
# Clocks, derates, mode and loads come from the hand-off SDC, the part ahead
# of its port budgets, without the driving cells as when the models were
# written. Every port of a group then gets a zero delay at its clock's pin and
# the uncertainty is dropped, so each slack reads as a setup or hold figure.
# The model gives its insertion delay as clock tree path arcs, which count
# only with propagated clocks.
set file [open $views/$level.func.sdc]
set text [read $file]
close $file
set budgets [string first "# PORT BUDGETS" $text]
if {$budgets < 0} {
    error "$views/$level.func.sdc has no port budgets section"
}
set ::skip_driving_cell 1
set head $::env(OUT).sdc
set file [open $head w]
puts $file [string range $text 0 $budgets-1]
close $file
read_sdc $head
set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]

set groups {
    bundle_in        input  core_clk {bundle_valid bundle_data[*]}
    stream_in        input  core_clk {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}
    m_axis_tready    input  core_clk {m_axis_tready}
    ring_in          input  ring_clk {ring_in_valid ring_in_data[*]}
    bundle_ready     output core_clk {bundle_ready}
    flags            output core_clk {flag_valid flag_word[*]}
    s_axis_tready    output core_clk {s_axis_tready}
    stream_out       output core_clk {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}
    ring_out         output ring_clk {ring_out_valid ring_out_data[*]}
}
foreach {group direction clock patterns} $groups {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $ports
    } else {
        set_output_delay 0 -clock $clock $ports
    }
}

# FIGURES
# With no uncertainty, input setup is the period less the slack and input
# hold the negated slack. The output figures are the latest and earliest
# clock-to-output delays.
set file [open $::env(OUT) w]
puts $file "group\tcheck\tps\tpath"
foreach {group direction clock patterns} $groups {
    set period [get_property [get_clocks $clock] period]
    set ports [get_ports $patterns]
    foreach {delay check} {max setup min hold} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
        } else {
            set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
        }
        if {[llength $ends] == 0} {
            error "no $check path for $group"
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        if {$check eq "setup"} {
            set figure [expr {$period - $slack}]
        } elseif {$direction eq "input"} {
            set figure [expr {-$slack}]
        } else {
            set figure $slack
        }
        puts $file [format "%s\t%s\t%.1f\t%s" $group $check $figure $path]
    }
}
close $file
puts "port figures of the $side $level at the $corner corner written"
