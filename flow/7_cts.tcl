set timing_corners {slow fast}
source flow/load.tcl
source flow/$level_dir/report.tcl
load_design 6_place
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# PORT BUFFERS
# Placement repair can take the buffer off an input port and leave the port
# on logic of its own. Each such port that switches gets its buffer back,
# kept by dont_touch through the later repairs. Clocks and the constant test
# ports have trees of their own.
set quiet_ports $test_ports
foreach clock [all_clocks] {
    lappend quiet_ports {*}[get_full_name [get_property $clock sources]]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $quiet_ports} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }]
    if {$loads ne ""} {
        insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $loads] -buffer_name port_input -net_name port_input
        puts "input [$bterm getName] buffered again"
    }
}
foreach inst [get_cells -quiet port_input*] {
    set_dont_touch $inst
}

# MACRO CLOCK PINS
# The tree builder puts the memories on a tree of their own, apart from the
# registers that drive them. Their clocks are taken off before the tree is
# built and joined again by the level's own script. A macro behind a clock
# gate of its own is joined at the gate's clock pin. The gate moves next to
# the macro's clock pin, since placement leaves it at its enable logic, and
# a strong buffer behind it drives the pin, which the gate alone would give
# a 380 ps slew.
# Hardened blocks stay on the tree as sinks with their insertion delay.
set macros {}
set macro_clock_entries {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        lappend macros $inst
        set entry [$inst findITerm $macro_clock_pin]
        set driver [[$entry getNet] getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $macro_clock_gate} {
            set gate [$driver getInst]
            lassign [$entry getAvgXY] found x y
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
                -buffer_name clkbuf_gated -net_name clknet_gated
            set buffer [[[$entry getNet] getFirstOutput] getInst]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set entry [$gate findITerm CLK]
        }
        dict set macro_clock_entries [$inst getName] $entry
        $entry disconnect
    }
}
detailed_placement
check_placement
foreach macro $macros {
    set entry [dict get $macro_clock_entries [$macro getName]]
    if {[$entry getInst] ne $macro} {
        lassign [$entry getAvgXY] found gate_x gate_y
        lassign [[$macro findITerm $macro_clock_pin] getAvgXY] found pin_x pin_y
        puts [format "macro %s: clock gate %.1f um from its clock pin" [$macro getName] \
            [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double([$block getDefUnits])}]]
    }
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters
source flow/$level_dir/macro_clocks.tcl

# TIMING AGAINST THE TREE
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 7_cts.tree

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# TEST MODE RESETS
# In the test modes test_mode takes a reset port straight to the reset pins
# of its synchronizers, where removal is checked, while the functional
# constraints drop hold from the reset ports. A level lists such ports, and
# a chain of delay cells goes in ahead of the synchronizers' reset pins.
if {[info exists test_reset_ports]} {
    foreach port $test_reset_ports {
        set pins [lsearch -all -inline -glob [lmap pin [get_fanout -from [get_ports $port] -endpoints_only] \
            {get_full_name $pin}] */RESETN]
        if {$pins eq ""} {
            error "reset port $port reaches no reset pin"
        }
        set by_net {}
        foreach pin $pins {
            dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
        }
        dict for {net loads} $by_net {
            for {set stage 0} {$stage < $reset_delay_stages} {incr stage} {
                insert_buffer -buffer_cell $reset_delay_cell -load_pins [get_pins $loads] \
                    -buffer_name reset_delay -net_name reset_delay
            }
        }
        puts "$port: $reset_delay_stages delay cells ahead of [llength $pins] reset pins on [dict size $by_net] nets"
    }
    # Setup repair would take the chains out again, since the functional
    # constraints see no use in them.
    foreach inst [get_cells reset_delay*] {
        set_dont_touch $inst
    }
    estimate_parasitics -placement
}

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# CHECKS
# With propagated clocks and port delays against a register's clock pin, the
# timer lists an input port that reaches nothing as an unconstrained
# endpoint. Such ports carry no path, so only other endpoints fail the run.
global_connect
check_supplies
check_setup -unconstrained_endpoints -verbose > $build/reports/unconstrained.rpt
set open_ends {}
foreach line [split [read [open $build/reports/unconstrained.rpt]] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input"
        || [[[$block findBTerm $name] getNet] getITerms] ne ""} {
        lappend open_ends $name
    }
}
if {$open_ends ne ""} {
    error "[llength $open_ends] unconstrained endpoints, see $build/reports/unconstrained.rpt"
}

estimate_parasitics -placement
report_corners 7_cts
save_stage 7_cts
