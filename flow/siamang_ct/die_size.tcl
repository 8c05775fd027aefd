# Top die size

source [file join [file dirname [info script]] floorplan_sizes.tcl]

# Read the partition's size from its abstract
set shard_master [[ord::get_db] findMaster shard]
if {$shard_master eq "NULL"} {
  utl::error FLW 901 "die_size: no shard abstract is loaded"
}
set shard_width [ord::dbu_to_microns [$shard_master getWidth]]
set shard_height [ord::dbu_to_microns [$shard_master getHeight]]

# Column, two partitions and the channel across; two strips, two partitions and the channel up
set width [expr {$column_width + 2 * $shard_width + $channel + $east_margin}]
set height [expr {2 * $strip_height + 2 * $shard_height + $channel}]
set width [expr {ceil($width / $die_grid) * $die_grid}]
set height [expr {ceil($height / $die_grid) * $die_grid}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
utl::info FLW 902 [format "die_size: shard %.3f x %.3f um, die %.3f x %.3f um" \
  $shard_width $shard_height $width $height]
