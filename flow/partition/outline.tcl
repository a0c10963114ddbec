# OUTLINE
# The core holds the cells, taps and macros at the utilization target once
# placed. Flops grow by their scan twins, and placement adds port and repair
# buffers. The height exceeds the width by half the spine less the channel,
# so that two partitions and the spine make the same width as two partitions
# and the channel make height, and the top is square.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0.0
set macros 0.0
set scan 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
        continue
    }
    set cells [expr {$cells + $area}]
    set name [$master getName]
    if {[regexp $scan_flop $name] && ($sync_pattern eq "" || ![regexp $sync_pattern [$inst getName]])} {
        set twin [[ord::get_db] findMaster [regsub $scan_flop $name $scan_twin]]
        set scan [expr {$scan + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set placed [expr {($cells + $scan) * (1 + $placement_growth) + $macros}]
set core [expr {$placed / ($utilization / 100.0 - $tap_share)}]
set excess [expr {($spine_width - $channel_height) / 2}]
set width [expr {(-$excess + sqrt($excess * $excess + 4 * $core)) / 2}]

# The outline is frozen at 1,773 sites by 484 rows, so that a later netlist
# moves no edge or pin under the top. The derivation above is reported for
# comparison, with the utilization that the frozen outline gives.
set derived_width [expr {round($width / $site_width) * $site_width}]
set derived_rows [expr {round(($width + $excess) / $row_height / 8.0 - 0.5) * 8 + 4}]
set die_width [expr {$frozen_sites * $site_width}]
set die_height [expr {$frozen_rows * $row_height}]
set frozen_utilization [expr {100.0 * ($placed + $tap_share * $die_width * $die_height) / ($die_width * $die_height)}]
puts [format "outline: cells %.1f, scan growth %.1f, macros %.1f, placed %.1f um2" $cells $scan $macros $placed]
puts [format "outline: derived %.3f x %.3f um for %.1f %%" $derived_width [expr {$derived_rows * $row_height}] $utilization]
puts [format "outline: frozen %.3f x %.3f um, %.1f %% utilization expected" $die_width $die_height $frozen_utilization]
