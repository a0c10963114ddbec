source flow/load.tcl
load_design 9_eco

# As for the placed netlist, cells without a timing view stay out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $physical && [get_lib_cells -quiet */$name] eq ""} {
        lappend physical $name
    }
}
write_verilog -remove_cells $physical $build/9_eco.v
puts "netlist of the ECO'd partition written without [llength $physical] physical cells"
