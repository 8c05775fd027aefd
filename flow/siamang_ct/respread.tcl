# Other cells out of the regions

# The region hooks run after global placement, which had spread the other
# cells over the regions' boxes as well. Legalization then pushed them into
# the rows next to the box, where the column meets the horizontal channel,
# and filled them to 95% (87% of the detailed router's violations in one
# 25 um square, top-route-05). Global placement cannot run around the
# regions here: with the regions in force it diverges (GPL-0305, GPL-0307),
# and with their members fixed and their boxes blocked the fixed area is
# counted twice, its overflow never falls below 0.2, and it diverges too.
# So each cell that is not a member is moved by script to the nearest bin
# outside the boxes that stays under the fill limit. The bins that a box
# cuts keep only their part outside it: counted whole, they had taken cells
# into the return buffer fence's east edge, and the legalizer pushed those
# out into the two rows beside it.

source [file join [file dirname [info script]] fill_bins.tcl]

set block [ord::get_db_block]
set fill_limit 0.45

# Collect the region boxes
set boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] == 0} {
  utl::error FLW 991 "respread: no region box found"
}

proc respread_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Fill the bins with the placed cells, and list the cells to move
set bins [fill_bins $block {}]
set moving {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED" && [respread_in_boxes $x $y $boxes]} {
    lappend moving $inst
    continue
  }
  fill_bins_add bins $inst
}

# Move each cell to the nearest open bin with room
set moved 0
set distance_sum 0.0
foreach inst [lsort -command fill_bins_compare_names $moving] {
  lassign [$inst getLocation] x y
  set location [fill_bins_take bins $inst $x $y $fill_limit]
  if {$location eq ""} {
    utl::error FLW 992 "respread: no bin has room for [$inst getName]"
  }
  lassign $location new_x new_y
  $inst setLocation $new_x $new_y
  incr moved
  set distance_sum [expr {$distance_sum + hypot($new_x - $x, $new_y - $y)}]
}
utl::info FLW 993 [format "respread: %d cells moved out of %d region boxes, %.1f um on average, bins filled to %.0f%% at most" \
  $moved [llength $boxes] [expr {$moved > 0 ? [ord::dbu_to_microns 1] * $distance_sum / $moved : 0.0}] \
  [expr {100.0 * $fill_limit}]]
