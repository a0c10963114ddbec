source scripts/handoff_load.tcl
read_routed

# Drivers without parasitics are allowed only where their net has no load,
# such as the spare outputs of adder cells.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set loaded {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    # An input port that nothing reads has no net in the netlist, and its
    # net otherwise carries its name.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name not found"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded] > 0} {
    error "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]"
}

# The chip's constraints of one mode as handed off, with the driving cells in.
set mode $::env(MODE)
require_file $views/$level.$mode.sdc
read_sdc $views/$level.$mode.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -group_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "read-back of $level in $mode mode at the $corner corner passed"
