# Floorplan with a quarter of its logic removed

read_db $::env(MUTATE_INPUT)
set removed 0
set index 0

# Remove every fourth logic cell, so start utilization falls near 40%
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[incr index] % 4 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "thin_floorplan: $removed of $index logic cells removed"
write_db $::env(MUTATE_OUTPUT)
