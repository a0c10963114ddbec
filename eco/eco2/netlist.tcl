source flow/load.tcl
read_db $::env(DATABASE)

# As for the placed netlist, cells without a timing view stay out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $physical && [get_lib_cells -quiet */$name] eq ""} {
        lappend physical $name
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist of $::env(DATABASE) written without [llength $physical] physical cells"
