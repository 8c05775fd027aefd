# Partition moved out of its channel

read_db $::env(MUTATE_INPUT)
set block [ord::get_db_block]
set inst [$block findInst u_shard2]
if {$inst eq "NULL"} {
  error "move_shard: no u_shard2 in $::env(MUTATE_INPUT)"
}

# Move u_shard2 20 um east, so its channel to u_shard0 widens to about 32 um
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus $status
puts "move_shard: u_shard2 moved from $x $y to [$inst getLocation]"
write_db $::env(MUTATE_OUTPUT)
