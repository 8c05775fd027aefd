# Strip register regions

set block [ord::get_db_block]

# Region sizing
set region_utilization 0.40
set minimum_rows 6
set pin_margin 3.0

# Pass over the clock, reset and scan enable nets, which reach every register
set fanout_limit 8

set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set site_height [ord::dbu_to_microns [$site getHeight]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# Give the net on the far side of a one-input, one-output cell
proc far_net {inst near} {
  if {[[$inst getMaster] isBlock]} {
    return "NULL"
  }
  set signals {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend signals $iterm
    }
  }
  if {[llength $signals] != 2} {
    return "NULL"
  }
  foreach iterm $signals {
    if {$iterm ne $near} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# List the named instances on a net
proc named_on {net names} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $names [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

# Keep each shard's strip registers in the strip segment that faces that
# shard's pins. The region starts at the first row outside the shard's row
# halo and is only as deep as its cells need at the region utilization,
# leaving the rest of the strip to the dispatch lane and repair buffers.
#
# Global placement diverges with these regions (GPL-0307, each region read as
# -39% utilized), so the hook runs after it: the group's cells are moved into
# the region, each beside its shard pin, and detailed placement legalizes
# them there.
set index 0
while {[set shard [$block findInst u_shard$index]] ne "NULL"} {
  set prefix "g_strip\[$index\].u_strip."

  # Collect the strip's cells. The database keeps the brackets of generate
  # names escaped, so names are compared without the backslashes.
  set members {}
  set names {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend members $inst
      dict set names [$inst getName] 1
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 941 "strip_regions: no instance under $prefix for u_shard$index"
  }

  # Find the shard pin of each strip cell that has one. A register that has
  # only QN reaches its pin through an inverter, which joins the group too.
  set pin_x {}
  foreach iterm [$shard getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set found [named_on $net $names]
    if {[llength $found] == 0} {
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set far [far_net $inst $other]
        if {$far ne "NULL" && [llength [set beyond [named_on $far $names]]] > 0} {
          lappend members $inst
          dict set names [$inst getName] 1
          set found [concat $inst $beyond]
          break
        }
      }
    }
    foreach inst $found {
      if {![dict exists $pin_x $inst]} {
        dict set pin_x $inst $x
      }
    }
  }
  if {[dict size $pin_x] == 0} {
    utl::error FLW 942 "strip_regions: no pin of u_shard$index joins $prefix"
  }
  set pin_positions [dict values $pin_x]
  set left [tcl::mathfunc::min {*}$pin_positions]
  set right [tcl::mathfunc::max {*}$pin_positions]

  # Size the region from the cells' area
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set shard_box [$shard getBBox]
  set left [expr {max($left - $pin_margin, [ord::dbu_to_microns [$shard_box xMin]], $core_left)}]
  set right [expr {min($right + $pin_margin, [ord::dbu_to_microns [$shard_box xMax]], $core_right)}]
  set left [expr {$core_left + ceil(($left - $core_left) / $site_width) * $site_width}]
  set right [expr {$core_left + floor(($right - $core_left) / $site_width) * $site_width}]
  set rows [expr {max($minimum_rows, int(ceil($area / $region_utilization / ($right - $left) / $site_height)))}]
  set depth [expr {$rows * $site_height}]

  # Start at the first row clear of the shard's halo, south of an R0 shard
  # and north of an MX one
  set orient [$shard getOrient]
  if {$orient ni {R0 MX}} {
    utl::error FLW 943 "strip_regions: u_shard$index has orientation $orient, expected R0 or MX"
  }
  set edge {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$shard_box xMin] || [$box xMin] >= [$shard_box xMax]} {
      continue
    }
    if {$orient eq "R0" && [$box yMax] <= [$shard_box yMin] && ($edge eq "" || [$box yMax] > $edge)} {
      set edge [$box yMax]
    }
    if {$orient eq "MX" && [$box yMin] >= [$shard_box yMax] && ($edge eq "" || [$box yMin] < $edge)} {
      set edge [$box yMin]
    }
  }
  if {$edge eq ""} {
    utl::error FLW 946 "strip_regions: no row faces the pins of u_shard$index"
  }
  set edge [ord::dbu_to_microns $edge]
  if {$orient eq "R0"} {
    set top $edge
    set bottom [expr {$top - $depth}]
  } else {
    set bottom $edge
    set top [expr {$bottom + $depth}]
  }

  # Create the region and its group
  set region [odb::dbRegion_create $block strip$index]
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region strip$index]
  foreach inst $members {
    $group addInst $inst
  }

  # Move each cell beside its pin, rows taken in turn from the shard's edge
  # in pin order
  set targets {}
  set turn 0
  foreach {inst x} [lsort -real -stride 2 -index 1 $pin_x] {
    set step [expr {$turn % $rows}]
    if {$orient eq "R0"} {
      set y [expr {$top - ($step + 1) * $site_height}]
    } else {
      set y [expr {$bottom + $step * $site_height}]
    }
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    dict set targets $inst [list [expr {$x - $width / 2.0}] $y]
    incr turn
  }

  # Move a cell without a pin, such as a scan input's tie cell, next to a
  # cell that it connects to, else to the nearest point of the region
  foreach inst $members {
    if {[dict exists $targets $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set target [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        if {[dict exists $targets [$other getInst]]} {
          set target [dict get $targets [$other getInst]]
          break
        }
      }
    }
    dict set targets $inst $target
  }
  foreach {inst target} $targets {
    lassign $target x y
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [clamp $x $left [expr {$right - $width}]]
    set y [clamp $y $bottom [expr {$top - $site_height}]]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }

  utl::info FLW 944 [format "strip_regions: strip%d %d cells (%d beside a pin), %.1f um2, x %.3f to %.3f, y %.3f to %.3f (%d rows, %.0f%% used)" \
    $index [llength $members] [dict size $pin_x] $area $left $right $bottom $top $rows \
    [expr {100.0 * $area / (($right - $left) * $depth)}]]
  incr index
}
if {$index != 4} {
  utl::error FLW 945 "strip_regions: expected u_shard0 to u_shard3, found $index shards"
}
