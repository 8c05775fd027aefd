# Shard die size

# A 4:3 outline at 54% start utilization, at least tall enough for the upright macros
# and never wider than 54% allows
set utilization 0.54
set aspect [expr {4.0 / 3.0}]
set core_margin 1.080
set row_grid 0.270
set die_grid 0.054

# Keep six rows under the macro halos for the port buffers. The logic goes
# into the columns between the macros, and the port nets climb to it.
set port_rows 6

# Sum the standard-cell area as it will be after the scan flop swap
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_masters $master
    continue
  }
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {[llength $macro_masters] != 4} {
  utl::error FLW 841 "die_size: expected 4 table macros, found [llength $macro_masters]"
}

# Area the macros and their halos take from the core: two pairs, outer halos and the north halo clipped by the core edge
set macro_master [lindex $macro_masters 0]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set blocked_width [expr {4 * ($macro_width + 2 * $halo_x) - 2 * $halo_x}]
set blocked_area [expr {$blocked_width * ($macro_height + $halo_y)}]

# Solve (aspect * h - 2m) * (h - 2m) = cells / utilization + blocked for the die height h
set needed [expr {$cell_area / $utilization + $blocked_area}]
set margins [expr {2 * $core_margin}]
set qa $aspect
set qb [expr {-$margins * ($aspect + 1)}]
set qc [expr {$margins * $margins - $needed}]
set die_height [expr {(-$qb + sqrt($qb * $qb - 4 * $qa * $qc)) / (2 * $qa)}]
set die_height [expr {max($die_height, $macro_height + $halo_y + $port_rows * $row_grid + $margins)}]
set die_height [expr {ceil(($die_height - $margins) / $row_grid) * $row_grid + $margins}]

# Where the macros set the height, keep 54% and give up the aspect
set utilization_width [expr {$needed / ($die_height - $margins) + $margins}]
set die_width [expr {min($aspect * $die_height, $utilization_width)}]
set die_width [expr {ceil($die_width / $die_grid) * $die_grid}]

# Hold the outline that the top is built around once it is given, so that a
# change in cell area moves no partition pin. The RTL of ccb116b gave a 54%
# outline 0.27 um wider and 0.27 um lower than the one the top had been
# placed around (shard-route-04).
if {[env_var_exists_and_non_empty SHARD_OUTLINE]} {
  utl::info FLW 843 [format "die_size: 54%% gives %.3f x %.3f um, the outline is held at %s um" \
    $die_width $die_height $::env(SHARD_OUTLINE)]
  lassign $::env(SHARD_OUTLINE) die_width die_height
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
utl::info FLW 842 [format "die_size: %.1f um2 of cells after the scan swap, die %.3f x %.3f um (aspect %.2f)" \
  $cell_area $die_width $die_height [expr {$die_width / $die_height}]]
