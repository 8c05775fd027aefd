#!/bin/sh
# Column cell fill
# The shell runs the next line and Tcl skips it \
exec env COLUMN_FILL_ARGS="$*" openroad -no_init -no_splash -exit "$0"

set usage "usage: column_fill.tcl DESIGN.odb \[LIMIT_PERCENT\]"
set arguments $::env(COLUMN_FILL_ARGS)
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts "FAIL arguments: $usage"
  exit 2
}
lassign $arguments path limit
if {$limit eq ""} {
  set limit 70.0
}
if {![string is double -strict $limit]} {
  puts "FAIL arguments: limit $limit is not a number"
  exit 2
}
if {![file readable $path]} {
  puts "FAIL input: cannot read $path"
  exit 2
}

# Read the design
puts "column_fill: reading $path"
read_db $path
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the column between the core's west edge and the partitions, and the
# band between the return buffer fence and u_shard0
set shard_left ""
set shard0 ""
foreach inst [$block getInsts] {
  if {[string match u_shard? [$inst getName]]} {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $dbu}]
    if {$shard_left eq "" || $left < $shard_left} {
      set shard_left $left
    }
    if {[$inst getName] eq "u_shard0"} {
      set shard0 $box
    }
  }
}
set fence [$block findRegion return_buffers]
if {$shard0 eq "" || $fence eq "NULL" || [llength [$fence getBoundaries]] == 0} {
  puts "FAIL input: u_shard0 or the return_buffers region is missing from $path"
  exit 2
}
set fence_box [lindex [$fence getBoundaries] 0]
set core [$block getCoreArea]
set bin 5
set x_first [expr {int(ceil([$core xMin] / double($dbu) / $bin)) * $bin}]
set x_last [expr {int(floor($shard_left / $bin)) * $bin}]
set y_first [expr {int(ceil([$core yMin] / double($dbu) / $bin)) * $bin}]
set y_last [expr {int(floor([$core yMax] / double($dbu) / $bin)) * $bin}]
set band_left [expr {int(floor([$fence_box xMax] / double($dbu) / $bin)) * $bin}]
set band_bottom [expr {int(floor([$shard0 yMin] / double($dbu) / $bin)) * $bin}]
set band_top [expr {int(ceil([$shard0 yMax] / double($dbu) / $bin)) * $bin}]
puts [format "column_fill: column x %d to %d um, y %d to %d um; band x %d to %d um, y %d to %d um; %d um bins" \
  $x_first $x_last $y_first $y_last $band_left $x_last $band_bottom $band_top $bin]

# Sum the cells' area in 1 um squares
array set area {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$x1 <= $x_first || $x0 >= $x_last || $y1 <= $y_first || $y0 >= $y_last} continue
  incr cells
  for {set x [expr {int(floor($x0))}]} {$x < $x1} {incr x} {
    set width [expr {min($x1, $x + 1) - max($x0, $x)}]
    for {set y [expr {int(floor($y0))}]} {$y < $y1} {incr y} {
      set height [expr {min($y1, $y + 1) - max($y0, $y)}]
      if {$width > 0 && $height > 0} {
        set area($x,$y) [expr {[info exists area($x,$y)] ? $area($x,$y) + $width * $height : $width * $height}]
      }
    }
  }
}
if {$cells == 0} {
  puts "FAIL input: no placed cell in the column"
  exit 2
}
puts "column_fill: $cells cells in the column"

proc square_fill {x y size} {
  set sum 0.0
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j < $size} {incr j} {
      set key [expr {$x + $i}],[expr {$y + $j}]
      if {[info exists ::area($key)]} {
        set sum [expr {$sum + $::area($key)}]
      }
    }
  }
  return [expr {100.0 * $sum / ($size * $size)}]
}

# Fill the bins and print the band's
set worst 0.0
set worst_at ""
set band_worst 0.0
set band_worst_at ""
set over 0
set bins 0
for {set y $y_first} {$y < $y_last} {incr y $bin} {
  for {set x $x_first} {$x < $x_last} {incr x $bin} {
    set fill [square_fill $x $y $bin]
    set fill_of($x,$y) $fill
    incr bins
    if {$fill > $limit} {
      incr over
    }
    if {$fill > $worst} {
      set worst $fill
      set worst_at "x $x, y $y"
    }
    if {$x >= $band_left && $y >= $band_bottom && $y < $band_top && $fill > $band_worst} {
      set band_worst $fill
      set band_worst_at "x $x, y $y"
    }
  }
}
puts "column_fill: band fill in percent, rows from north to south, columns by x in um"
puts [format "%8s%s" "y \\ x" [join [lmap x [lsort -integer [lsort -unique [lmap key [array names fill_of] {lindex [split $key ,] 0}]]] {
  if {$x < $band_left - 2 * $bin} continue
  format "%6d" $x
}] ""]]
for {set y [expr {$band_top - $bin}]} {$y >= $band_bottom} {incr y -$bin} {
  set line [format "%8d" $y]
  for {set x [expr {$band_left - 2 * $bin}]} {$x < $x_last} {incr x $bin} {
    append line [format "%6.0f" $fill_of($x,$y)]
  }
  puts $line
}

# Slide a bin over the band in 1 um steps, for a figure that does not hang
# on the grid's origin
set sliding 0.0
set sliding_at ""
for {set x $band_left} {$x <= $x_last - $bin} {incr x} {
  for {set y $band_bottom} {$y <= $band_top - $bin} {incr y} {
    set fill [square_fill $x $y $bin]
    if {$fill > $sliding} {
      set sliding $fill
      set sliding_at "x $x, y $y"
    }
  }
}

puts [format "column_fill: band worst bin %.1f%% at %s, worst sliding bin %.1f%% at %s" $band_worst $band_worst_at $sliding $sliding_at]
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts [format "%s column fill: worst bin %.1f%% at %s, %d of %d bins above %.1f%%" $verdict $worst $worst_at $over $bins $limit]
exit [expr {$over == 0 ? 0 : 1}]
