# Broadcast trees before global routing

# Rebuild the update bus repeater trees that cross the die, then legalize
# the new repeaters with every other cell locked
source [file join [file dirname [info script]] broadcast_trees.tcl]
set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}
if {[rebuild_broadcast_trees BUFx12f_ASAP7_75t_L 100]} {
  source $::env(CLEAR_CHANNELS_TCL)
  clear_channels 1
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
