# Channel clearing

source [file join [file dirname [info script]] fill_bins.tcl]

# Move every movable cell that lies over the partitions, in the channels
# between them or east of them to the nearest edge of the west column or of
# a strip. Repair buffers long wires along straight lines, which run over
# the partitions, and the legalizer then puts the buffers in the channels.
# A net from there to a strip has to cross a partition, where only M7 is
# free. In top-route-01 and in the first run of top-route-02 these nets
# (1,237 of them, from 1,712 buffers) kept global routing from converging.
# With keep_clock, cells that drive a clock net stay where the tree builder
# put them: moving them after the tree spread the arrivals from 305 to 618 ps
# in top-route-02.
#
# Each cell goes to the nearest bin beyond that edge whose cell area stays
# under fill_limit. Set down on the edge itself, 1,102 long-wire buffers,
# most of them on the strips' report buses, filled the rows between the
# return buffer fence and u_shard0 to 97%, and the detailed router of
# top-route-07 could not clear its last 43 violations there.
proc clear_channels {{keep_clock 0} {fill_limit 0.50}} {
  set block [ord::get_db_block]
  set shards {}
  foreach name {u_shard0 u_shard1 u_shard2 u_shard3} {
    lappend shards [[$block findInst $name] getBBox]
  }
  set x_low [tcl::mathfunc::min {*}[lmap box $shards {$box xMin}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $shards {$box yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $shards {$box yMax}]]
  set x_die [[$block getDieArea] xMax]
  set gap [ord::microns_to_dbu 2.5]

  # Find the cells to move, and before the tree the cells that repair set
  # down in a region box without being members. After the tree those are
  # hold buffers and delay cells, which must stay beside their loads, so the
  # legalizer takes them to the box's edge. Sent to bins under the limit
  # after the tree, the hold buffers stood 8.4 um from their loads on
  # average instead of 5.2 um (top-place-07).
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moving {}
  set strays {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {$keep_clock && [drives_clock $inst]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$x + $width <= $x_low || $y + $height <= $y_low || $y >= $y_high || $x >= $x_die} {
      if {!$keep_clock && [$inst getGroup] eq "NULL" && [channel_in_boxes [expr {$x + $width / 2}] [expr {$y + $height / 2}] $boxes]} {
        lappend strays $inst
      }
      continue
    }
    lappend moving $inst
  }
  if {[llength $moving] + [llength $strays] == 0} {
    utl::info FLW 971 "clear_channels: moved 0 cells out of the partition area"
    return 0
  }

  # Bin the core outside the partition area, the macros' halos and the region boxes
  set bins [fill_bins $block [list [list [expr {$x_low - $gap}] [expr {$y_low - $gap}] $x_die [expr {$y_high + $gap}]]]]
  set moving_set [dict create]
  foreach inst $moving {
    dict set moving_set $inst 1
  }
  foreach inst $strays {
    dict set moving_set $inst 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || [dict exists $moving_set $inst]} continue
    fill_bins_add bins $inst
  }

  # Move the strays to the nearest bin with room, because the legalizer
  # would push them into the rows along the box's edges
  foreach inst [lsort -command fill_bins_compare_names $strays] {
    lassign [$inst getLocation] x y
    set location [fill_bins_take bins $inst $x $y $fill_limit]
    if {$location eq ""} {
      utl::error FLW 974 "clear_channels: no bin has room for [$inst getName]"
    }
    $inst setLocation {*}$location
  }

  # Place each cell by the nearest edge, then in the nearest bin with room
  set moved 0
  set spread 0
  set distance_sum 0.0
  foreach inst [lsort -command fill_bins_compare_names $moving] {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set to_column [expr {$x + $width - ($x_low - $gap)}]
    set to_south [expr {$y + $height - ($y_low - $gap)}]
    set to_north [expr {$y_high + $gap - $y}]
    set nearest [tcl::mathfunc::min $to_column $to_south $to_north]
    if {$nearest == $to_column} {
      set x [expr {$x_low - $gap - $width}]
    } elseif {$nearest == $to_south} {
      set y [expr {$y_low - $gap - $height}]
    } else {
      set y [expr {$y_high + $gap}]
    }

    # Region members keep the edge, because their fence holds them anyway
    if {[$inst getGroup] ne "NULL"} {
      $inst setLocation $x $y
      incr moved
      continue
    }
    set location [fill_bins_take bins $inst $x $y $fill_limit]
    if {$location eq ""} {
      utl::error FLW 972 "clear_channels: no bin has room for [$inst getName]"
    }
    lassign $location new_x new_y
    $inst setLocation $new_x $new_y
    set distance [expr {hypot($new_x - $x, $new_y - $y)}]
    if {$distance > [dict get $bins size]} {
      incr spread
    }
    set distance_sum [expr {$distance_sum + $distance}]
    incr moved
  }
  utl::info FLW 971 [format "clear_channels: moved %d cells out of the partition area, %d of them more than a bin past the edge, %.1f um on average, and %d out of the region boxes, bins filled to %.0f%% at most" \
    $moved $spread [expr {$moved > 0 ? [ord::dbu_to_microns 1] * $distance_sum / $moved : 0.0}] [llength $strays] [expr {100.0 * $fill_limit}]]
  return [expr {$moved + [llength $strays]}]
}

proc channel_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
