# Shard macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the table macros, sub-table 0 before sub-table 1 and way 0 before way 1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  utl::error FLW 821 "macro_placement: expected 4 fakeram_256x128, found [llength $macros]"
}

set macro_master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

# The compare column between the macros of a pair, pins facing it
set column 14.0
set pair_width [expr {2 * $macro_width + $column}]

# Put the macros against the north edge, on the M4 track grid so every pin is on a track
set track 0.048
set macro_bottom [expr {floor(($core_top - $macro_height) / $track) * $track}]

# Put sub-table 0 at the west edge and sub-table 1 at the east edge, leaving the walker between them
set site 0.054
set pair_left(0) $core_left
set pair_left(1) [expr {floor(($core_right - $pair_width) / $site) * $site}]

foreach pair {0 1} {
  set left_macro [lindex $macros [expr {2 * $pair}]]
  set right_macro [lindex $macros [expr {2 * $pair + 1}]]
  set left_x $pair_left($pair)
  set right_x [expr {$left_x + $macro_width + $column}]

  # Mirror the left macro so that its pins face the column too
  place_macro -macro_name $left_macro -location [list $left_x $macro_bottom] -orientation MY
  place_macro -macro_name $right_macro -location [list $right_x $macro_bottom] -orientation R0
  utl::info FLW 822 [format "macro_placement: sub-table %d, %s MY at %.3f, %s R0 at %.3f, y %.3f" \
    $pair $left_macro $left_x $right_macro $right_x $macro_bottom]
}

