source flow/load.tcl
load_design 6_place

# Taps and other cells without a timing view carry no logic and stay out of
# the netlist that is compared with the RTL.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $physical && [get_lib_cells -quiet */$name] eq ""} {
        lappend physical $name
    }
}
write_verilog -remove_cells $physical $build/6_place.v
puts "netlist of 6_place written without [llength $physical] physical cells: $physical"
