set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set views    $::env(HANDOFF_DIR)
set netlist  $::env(NETLIST)
source flow/settings/$level.tcl

set abstract [info exists ::env(SHELL_NETLIST)]
set inputs [list $netlist {*}[lmap view $::env(BLOCK_VIEWS) { string cat $view .lef }]]
if {$abstract} {
    lappend inputs $views/$level.lef $::env(SHELL_NETLIST)
}
foreach path $inputs {
    if {![file exists $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
}

# TECHNOLOGY, CELLS AND VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach view $::env(BLOCK_VIEWS) {
    read_lef $view.lef
}

# The level's own abstract is read as the chip reads it, under a shell that
# holds one instance.
if {$abstract} {
    read_lef $views/$level.lef
    read_verilog $::env(SHELL_NETLIST)
    link_design ${level}_shell
} else {
    read_verilog $netlist
    link_design $level
}
set block [ord::get_db_block]
puts "[$block getName]: [llength [$block getInsts]] instances, [llength [$block getNets]] nets linked"
if {!$abstract} {
    exit
}

# ABSTRACT AGAINST THE NETLIST
# Every port of the netlist must be a pin of the abstract, on the edge of its
# pin group, with the supplies on their own layer and the level's routing
# layers blocked.
set master [[ord::get_db] findMaster $level]
set width [$master getWidth]
set height [$master getHeight]
set faults {}
set signal_pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]
    if {[llength $boxes] == 0} {
        lappend faults "$name has no shape"
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                lappend faults "$name has a shape on [[$box getTechLayer] getName]"
            }
        }
        puts "$name: [llength $boxes] shapes on $supply_pin_layer"
        continue
    }
    incr signal_pins
    if {[info exists port_edge]} {
        set edge $port_edge
    } else {
        set edge {}
        foreach {group patterns place} $pin_groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set edge $place
                }
            }
        }
    }
    set box [lindex $boxes 0]
    set touches [dict create left [expr {[$box xMin] == 0}] right [expr {[$box xMax] == $width}] \
        bottom [expr {[$box yMin] == 0}] top [expr {[$box yMax] == $height}]]
    if {$edge eq ""} {
        lappend faults "$name belongs to no pin group"
    } elseif {![dict get $touches $edge]} {
        lappend faults "$name is not on the $edge edge"
    }
}
set file [open $netlist]
set ports [regexp -all -inline -line {^ *(?:input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);$} [read $file]]
close $file
set port_bits 0
foreach {line high low name} $ports {
    if {$high eq ""} {
        set bits [list $name]
    } else {
        set bits {}
        for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
            lappend bits "$name\[$index\]"
        }
    }
    foreach bit $bits {
        incr port_bits
        if {[$master findMTerm $bit] eq "NULL"} {
            lappend faults "port $bit has no pin in the abstract"
        }
    }
}
if {$signal_pins != $port_bits} {
    lappend faults "$signal_pins signal pins for $port_bits port bits"
}
regexp {M([0-9]+)$} $signal_layers -> highest_layer
set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
for {set number 1} {$number <= $highest_layer} {incr number} {
    if {"M$number" ni $blocked} {
        lappend faults "M$number is not blocked"
    }
}
puts "$level abstract: $signal_pins signal pins for $port_bits port bits, obstructions on $blocked"
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "abstract fault: $fault"
    }
    error "[llength $faults] faults in $views/$level.lef"
}
puts "abstract of $level matches its netlist"
