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
# outside the boxes that stays under the fill limit.

set block [ord::get_db_block]
set fill_limit 0.45
set bin_size [ord::microns_to_dbu 2.7]
set core [$block getCoreArea]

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

# Bin the die: a bin takes cells if its centre lies on a row, clear of the
# macros' halos and the region boxes
set columns [expr {([$core xMax] - [$core xMin]) / $bin_size}]
set rows [expr {([$core yMax] - [$core yMin]) / $bin_size}]
set halo [ord::microns_to_dbu 2.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
array set bin_used {}
array set bin_open {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + $column * $bin_size + $bin_size / 2}]
    set y [expr {[$core yMin] + $row * $bin_size + $bin_size / 2}]
    set bin_open($column,$row) [expr {![respread_in_boxes $x $y $boxes] && ![respread_in_boxes $x $y $macro_boxes]}]
    set bin_used($column,$row) 0.0
  }
}

# Fill the bins with the placed cells, and list the cells to move
set moving {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED" && [respread_in_boxes $x $y $boxes]} {
    lappend moving [list [$inst getName] $inst $x $y $area]
    continue
  }
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin_size))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $bin_size))}]
  set bin_used($column,$row) [expr {$bin_used($column,$row) + $area}]
}

# Move each cell to the nearest open bin with room, searching ring by ring
set capacity [expr {$fill_limit * double($bin_size) * $bin_size}]
set moved 0
set distance_sum 0.0
array set bin_arrivals {}
foreach item [lsort -index 0 $moving] {
  lassign $item name inst x y area
  set home_column [expr {($x - [$core xMin]) / $bin_size}]
  set home_row [expr {($y - [$core yMin]) / $bin_size}]
  set best ""
  for {set ring 1} {$ring < max($columns, $rows) && $best eq ""} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set column [expr {$home_column + $dx}]
        set row [expr {$home_row + $dy}]
        if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} continue
        if {!$bin_open($column,$row) || $bin_used($column,$row) + $area > $capacity} continue
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $column $row]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 992 "respread: no bin has room for $name"
  }

  # Spread the arrivals over the bin for the legalizer
  lassign $best distance column row
  set bin_used($column,$row) [expr {$bin_used($column,$row) + $area}]
  set count [expr {[info exists bin_arrivals($column,$row)] ? $bin_arrivals($column,$row) : 0}]
  set bin_arrivals($column,$row) [expr {$count + 1}]
  $inst setLocation [expr {[$core xMin] + $column * $bin_size + ($count % 4) * $bin_size / 5}] \
    [expr {[$core yMin] + $row * $bin_size + (($count / 4) % 8) * $bin_size / 10}]
  incr moved
  set distance_sum [expr {$distance_sum + $distance}]
}
utl::info FLW 993 [format "respread: %d cells moved out of %d region boxes, %.1f um on average, bins filled to %.0f%% at most" \
  $moved [llength $boxes] [expr {$moved > 0 ? $distance_sum / $moved * [ord::dbu_to_microns $bin_size] : 0.0}] \
  [expr {100.0 * $fill_limit}]]
