# Threshold swaps into the routed ECO stage

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

# Swap each listed cell. A swap keeps every pin and the outline, so the
# routed wires and their patches stand.
set swaps 0
set list [open $::env(RESULTS_DIR)/eco_swaps.tsv]
while {[gets $list line] >= 0} {
  lassign [split $line \t] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "apply_swaps: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swaps
}
close $list

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "apply_swaps: $swaps threshold swaps written to 6_1_fill.odb"
