set level    $::env(LEVEL)
set corner   $::env(CORNER)
set views    $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

proc require_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
}

# CELLS, MACROS AND PARTITION VIEWS
# Only the first kit library of each group by date is read, as in the flow.
proc read_cells {} {
    global platform corner corner_tag
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*]]
            read_liberty [lindex $libs 0]
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    foreach view $::env(BLOCK_VIEWS) {
        require_file ${view}_$corner.lib
        read_liberty ${view}_$corner.lib
    }
}

# The routed level from its netlist and this corner's parasitics, those of
# the hand-off unless others are named.
proc read_routed {} {
    global level corner views
    set netlist $views/$level.v
    set parasitics $views/${level}_$corner.spef
    if {[info exists ::env(ROUTED_NETLIST)]} {
        set netlist $::env(ROUTED_NETLIST)
        set parasitics $::env(ROUTED_SPEF)
    }
    read_cells
    require_file $netlist
    require_file $parasitics
    read_verilog $netlist
    link_design $level
    read_spef $parasitics
}
