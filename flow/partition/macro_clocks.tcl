# Each macro takes its clock from the net of the root buffer through a strong
# buffer of its own beside its clock gate, which loads 25 fF. The macro is then
# clocked a few ps ahead of the registers that drive it, where a leaf of the
# tree would clock it over 30 ps after them. Hold repair covers the rest of
# the 50 ps hold of the macro pins.
set root_buffer [[[$block findBTerm $clock_port] getNet] getITerms]
if {[llength $root_buffer] != 1} {
    error "clock port $clock_port drives [llength $root_buffer] pins, not one root buffer"
}
set root_net [[[[lindex $root_buffer 0] getInst] findITerm Y] getNet]
foreach macro $macros {
    set name [$macro getName]
    set entry [dict get $macro_clock_entries $name]
    $entry connect $root_net
    insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [get_pins [[$entry getInst] getName]/[[$entry getMTerm] getName]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts "macro $name clocked from [$root_net getName] through [[$entry getInst] getName]"
}
