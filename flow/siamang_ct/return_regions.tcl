# Return buffer region

set block [ord::get_db_block]

# Region sizing. At 18 um and 50% the global route's last overflow sat at
# the fence (x 80 to 100 um) until its tenth extra iteration (top-place-04),
# so the fence is wider and less dense.
set region_utilization 0.45
set region_width 22.0
set macro_gap 2.0

set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set site_height [ord::dbu_to_microns [$site getHeight]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Keep the four return buffers and the reorder logic together west of the
# reorder buffer's register file, so that the grant, the pop and the merge
# stay local to the column. Placed freely, each return buffer followed its
# strip answer register out into the strip, 100 to 200 um from the grant
# (-295 ps into u_reorder.answer_tag after placement repair).
set macro [$block findInst u_reorder.u_buffer.g_64.u_macro]
if {$macro eq "NULL"} {
  utl::error FLW 951 "return_regions: the reorder buffer's register file is missing"
}
set macro_box [$macro getBBox]
set right [expr {[ord::dbu_to_microns [$macro_box xMin]] - $macro_gap}]
set left [expr {$right - $region_width}]
set middle [expr {([ord::dbu_to_microns [$macro_box yMin]] + [ord::dbu_to_microns [$macro_box yMax]]) / 2.0}]

# Collect the cells, each return buffer in its own band
set bands {}
set total_area 0.0
foreach prefix {{g_return[0].} {g_return[2].} {u_reorder.} {g_return[1].} {g_return[3].}} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 952 "return_regions: no instance under $prefix"
  }
  lappend bands $prefix $members $area
  set total_area [expr {$total_area + $area}]
}

# Add the logic in front of the members' registers. Flat synthesis names
# the grant, the head muxes and the entry enables only by number, and global
# placement had left them out in the strips, where they split every path in
# the column in two. Each register's combinational fan-in cone joins its
# unit, up to other registers, ports and the partitions.
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern {DFF* SDF* ICG* DHL* DLL* ASYNC*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set members_all {}
foreach {prefix members area} $bands {
  foreach inst $members {
    dict set members_all $inst $prefix
  }
}
set added 0
foreach {prefix members area} $bands {
  set queue {}
  foreach inst $members {
    if {[is_register $inst]} {
      lappend queue $inst
    }
  }
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        set driver [$other getInst]
        if {[dict exists $members_all $driver] || [[$driver getMaster] isBlock] || [is_register $driver]} {
          continue
        }
        dict set members_all $driver $prefix
        lappend queue $driver
        incr added
      }
    }
  }
}
set grown {}
foreach {prefix members area} $bands {
  foreach {inst owner} $members_all {
    if {$owner eq $prefix && [lsearch -exact $members $inst] < 0} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      set total_area [expr {$total_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  lappend grown $prefix $members $area
}
set bands $grown
utl::info FLW 955 "return_regions: $added cells of the registers' fan-in cones join their units"

# Size the box from the cells' area, centred on the register file
set rows [expr {int(ceil($total_area / $region_utilization / $region_width / $site_height))}]
set height [expr {$rows * $site_height}]
set bottom [expr {$core_bottom + round(($middle - $height / 2.0 - $core_bottom) / $site_height) * $site_height}]
set top [expr {$bottom + $height}]
set left [expr {$core_left + ceil(($left - $core_left) / $site_width) * $site_width}]
set right [expr {$core_left + floor(($right - $core_left) / $site_width) * $site_width}]

set region [odb::dbRegion_create $block return_buffers]
odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
  [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
set group [odb::dbGroup_create $region return_buffers]

# Move each unit's cells into its band, from south to north. Each band's
# rows are filled by cell area in the cells' placed order (south to north,
# then west to east), because an even count a row had stacked the large
# registers in the band's lowest rows at 145%.
set band_bottom $bottom
foreach {prefix members area} $bands {
  set band_height [expr {$height * $area / $total_area}]
  set band_rows [expr {max(1, int(floor($band_height / $site_height)))}]
  set row_area [expr {$area / $band_rows}]

  # Assign rows in placed order
  set placed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set rows_of {}
  set sum 0.0
  foreach item [lsort -integer -index 2 $placed] {
    lassign $item inst x y
    set master [$inst getMaster]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set row [expr {min($band_rows - 1, int(($sum + $cell_area / 2.0) / $row_area))}]
    dict lappend rows_of $row [list $inst $x $cell_area]
    set sum [expr {$sum + $cell_area}]
  }

  # Spread each row's cells west to east by area
  dict for {row items} $rows_of {
    set row_sum 0.0
    foreach item $items {
      set row_sum [expr {$row_sum + [lindex $item 2]}]
    }
    set y [expr {min($band_bottom + $row * $site_height, $top - $site_height)}]
    set row_used 0.0
    foreach item [lsort -integer -index 1 $items] {
      lassign $item inst x cell_area
      $group addInst $inst
      set x [expr {$left + ($right - $left - 1.0) * $row_used / $row_sum}]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      set row_used [expr {$row_used + $cell_area}]
    }
  }
  utl::info FLW 953 [format "return_regions: %s %d cells, %.1f um2, y %.3f to %.3f, %d rows" $prefix [llength $members] $area \
    $band_bottom [expr {$band_bottom + $band_height}] $band_rows]
  set band_bottom [expr {$band_bottom + $band_height}]
}
utl::info FLW 954 [format "return_regions: x %.3f to %.3f, y %.3f to %.3f (%d rows, %.0f%% used)" \
  $left $right $bottom $top $rows [expr {100.0 * $total_area / (($right - $left) * $height)}]]
