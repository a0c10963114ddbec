source flow/load.tcl
load_design 2_power
read_constraints

# SCAN ENABLE NET
set block [ord::get_db_block]
set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# FLOPS TO SCAN FLOPS
# SDFH has the pins of DFFHQN (CLK, D, QN) and two more, so the master
# can't be swapped in place. Each flop is made anew under its own name and
# takes over the nets of the old one. Synchronizer stages stay plain flops.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $scan_flop $master_name]} {
        continue
    }
    if {$sync_pattern ne "" && [regexp $sync_pattern [$inst getName]]} {
        incr kept
        continue
    }
    set twin [[ord::get_db] findMaster [regsub $scan_flop $master_name $scan_twin]]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"

global_connect
check_supplies
report_design_area
save_stage 3_scan_swap
