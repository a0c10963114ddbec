# OUTLINE
# Two partitions and the channel high, and as wide, so that the spine takes
# what the partitions leave.
set master [[ord::get_db] findMaster vla_partition]
set dbu [[ord::get_db_block] getDefUnits]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set die_height [expr {2 * $partition_height + $channel_height}]
set die_width $die_height
if {abs($die_width - $frozen_side) > 0.001} {
    error [format "outline: partitions give %.3f um, the frozen outline is %.3f um" $die_width $frozen_side]
}
puts [format "outline: %.3f um square, spine %.3f um" $die_width [expr {$die_width - 2 * $partition_width}]]
