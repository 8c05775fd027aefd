# Fill-limited bins

proc fill_bins_compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Bin the core in 2.7 um squares. A bin keeps the part of it outside the
# macros' halos, the region boxes and the given boxes {x0 y0 x1 y1}, and
# closes when less than a third is left. A bin that a fence cuts would
# otherwise take arrivals on the fence's side, which the legalizer then
# stacks along the fence's edge.
proc fill_bins {block closed} {
  set size [ord::microns_to_dbu 2.7]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu 2.0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set columns [expr {([$core xMax] - [$core xMin]) / $size}]
  set rows [expr {([$core yMax] - [$core yMin]) / $size}]
  set bins [dict create size $size x [$core xMin] y [$core yMin] columns $columns rows $rows]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x0 [expr {[$core xMin] + $column * $size}]
      set y0 [expr {[$core yMin] + $row * $size}]
      set x1 [expr {$x0 + $size}]
      set y1 [expr {$y0 + $size}]
      foreach box $closed {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$box_x0 >= $x1 || $box_x1 <= $x0 || $box_y0 >= $y1 || $box_y1 <= $y0} continue

        # Keep the largest part that one cut leaves
        set cuts {}
        if {$box_x0 <= $x0} {lappend cuts [list [expr {($x1 - $box_x1) * ($y1 - $y0)}] $box_x1 $y0 $x1 $y1]}
        if {$box_x1 >= $x1} {lappend cuts [list [expr {($box_x0 - $x0) * ($y1 - $y0)}] $x0 $y0 $box_x0 $y1]}
        if {$box_y0 <= $y0} {lappend cuts [list [expr {($x1 - $x0) * ($y1 - $box_y1)}] $x0 $box_y1 $x1 $y1]}
        if {$box_y1 >= $y1} {lappend cuts [list [expr {($x1 - $x0) * ($box_y0 - $y0)}] $x0 $y0 $x1 $box_y0]}
        if {[llength $cuts] == 0} {
          set x1 $x0
          break
        }
        lassign [lindex [lsort -real -decreasing -index 0 $cuts] 0] kept x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} {
          set x1 $x0
          break
        }
      }
      set open [expr {$x1 > $x0 && $y1 > $y0 && 3 * ($x1 - $x0) * ($y1 - $y0) >= $size * $size}]
      dict set bins open $column,$row $open
      dict set bins box $column,$row [list $x0 $y0 $x1 $y1]
      dict set bins used $column,$row 0.0
      dict set bins arrivals $column,$row 0
    }
  }
  return $bins
}

# Count a placed cell's area in the bin under its centre
proc fill_bins_add {bins_name inst} {
  upvar $bins_name bins
  set box [$inst getBBox]
  set size [dict get $bins size]
  set column [expr {min([dict get $bins columns] - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - [dict get $bins x]) / $size))}]
  set row [expr {min([dict get $bins rows] - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - [dict get $bins y]) / $size))}]
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  dict set bins used $column,$row [expr {[dict get $bins used $column,$row] + $area}]
}

# Take room for a cell in the open bin nearest to (x, y) whose cell area
# stays under fill_limit of its open part, searching ring by ring, and
# return the cell's new location, or nothing if no bin has room
proc fill_bins_take {bins_name inst x y fill_limit} {
  upvar $bins_name bins
  set size [dict get $bins size]
  set columns [dict get $bins columns]
  set rows [dict get $bins rows]
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  set home_column [expr {($x - [dict get $bins x]) / $size}]
  set home_row [expr {($y - [dict get $bins y]) / $size}]
  set best ""
  for {set ring 0} {$ring < max($columns, $rows) && $best eq ""} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set column [expr {$home_column + $dx}]
        set row [expr {$home_row + $dy}]
        if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} continue
        if {![dict get $bins open $column,$row]} continue
        lassign [dict get $bins box $column,$row] x0 y0 x1 y1
        if {[dict get $bins used $column,$row] + $area > $fill_limit * double($x1 - $x0) * ($y1 - $y0)} continue
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $column $row]
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }

  # Spread the arrivals over the open part for the legalizer
  lassign $best distance column row
  dict set bins used $column,$row [expr {[dict get $bins used $column,$row] + $area}]
  set count [dict get $bins arrivals $column,$row]
  dict set bins arrivals $column,$row [expr {$count + 1}]
  lassign [dict get $bins box $column,$row] x0 y0 x1 y1
  set room_x [expr {max(0, $x1 - $x0 - [[$inst getMaster] getWidth])}]
  set room_y [expr {max(0, $y1 - $y0 - [[$inst getMaster] getHeight])}]
  return [list [expr {$x0 + ($count % 4) * $room_x / 3}] [expr {$y0 + (($count / 4) % 8) * $room_y / 7}]]
}
