set platform $::env(PLATFORM_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
    read_lef $lef
}

# NETLIST
read_def $::env(DEF)

# Taps, end caps and fillers carry no logic and have no simulation model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} $type] && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist written without the physical cells $physical"
