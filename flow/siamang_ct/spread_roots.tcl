# Top clock structure: spread tree roots that stand on one spot

# Spread the roots of trees that the tree builder put on one spot. It puts a
# tree's root buffer in the middle of the tree's registers, so trees whose
# registers share a middle get their roots side by side: in the top, the
# stash's eight entry key trees (each entry's key registers span the whole
# column) had their eight BUFx24 roots within 8 x 4 um, each with eight
# spokes of about 30 um to its first level and a wire from its clock gate,
# and 110 of the 149 violations left in top-route-08's fifteenth pass lay
# in a 13 x 9 um box around them. Roots closer than the given radius to one
# another move onto a ring of that radius around their common middle, in turn by
# name, which lengthens a spoke by at most the radius. Only the trees whose
# net names match the level's pattern are spread: the register tile trees
# also stand close together, but each is a few microns across.
proc clock_spread_roots {nets radius} {
  set block [ord::get_db_block]
  set roots {}
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[string match clkbuf_0_* [$inst getName]]} {
        lappend roots $inst
      }
    }
  }
  set roots [lsort -command spread_roots_compare $roots]
  set left $roots
  set spread 0
  while {[llength $left]} {
    set left [lassign $left first]
    lassign [$first getLocation] x0 y0
    set group [list $first]
    set rest {}
    foreach inst $left {
      lassign [$inst getLocation] x y
      if {hypot($x - $x0, $y - $y0) < $radius} {
        lappend group $inst
      } else {
        lappend rest $inst
      }
    }
    set left $rest
    if {[llength $group] < 2} continue
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]
    set index 0
    foreach inst $group {
      set angle [expr {2.0 * acos(-1) * $index / [llength $group]}]
      $inst setLocation [expr {round($cx + $radius * cos($angle))}] [expr {round($cy + $radius * sin($angle))}]
      incr index
      incr spread
    }
    utl::info FLW 1136 [format "clock structure: %d tree roots at (%.1f, %.1f) um spread on a ring of %.1f um" \
      [llength $group] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [ord::dbu_to_microns $radius]]
  }
  return $spread
}

proc spread_roots_compare {a b} {
  return [string compare [$a getName] [$b getName]]
}

