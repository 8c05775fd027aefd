# Shard pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set centre [expr {($die_left + $die_right) / 2.0}]

# Collect the ports of each interface, buses in bit order
proc ports_matching {block patterns} {
  set names {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set west_groups [list \
  lookup [ports_matching $block {lookup_*}] \
  answer [ports_matching $block {answer_*}]]
set middle_group [concat \
  [ports_matching $block {scan_in*}] \
  [ports_matching $block {scan_enable}] \
  [ports_matching $block {clk}] \
  [ports_matching $block {rst_n}] \
  [ports_matching $block {scan_out*}]]
set east_groups [list \
  update [ports_matching $block {update_*}] \
  report [ports_matching $block {report_*}] \
  config [ports_matching $block {config_*}]]

# Stop on a port that no group takes, so none is left to the pin placer
set grouped [concat $middle_group {*}[dict values $west_groups] {*}[dict values $east_groups]]
foreach port [$block getBTerms] {
  if {[lsearch -exact $grouped [$port getName]] < 0} {
    utl::error FLW 811 "pin_placement: port [$port getName] belongs to no interface group"
  }
}

# Centre the clock and scan ports on the south edge, 0.2 um a pin
set pin_pitch 0.2
set middle_half [expr {[llength $middle_group] * $pin_pitch / 2.0}]
set middle_left [expr {$centre - $middle_half}]
set middle_right [expr {$centre + $middle_half}]
set edge_margin 2.0

# Share each side among its groups by pin count, spreading each group's pins
# evenly over its part of the edge on M5 tracks
proc place_side {groups left right} {
  set track 0.048
  set track_offset 0.012
  set pin_width 0.024
  set pin_depth 0.192
  set total 0
  foreach {name ports} $groups {
    incr total [llength $ports]
  }
  set start $left
  foreach {name ports} $groups {
    set end [expr {$start + ($right - $left) * [llength $ports] / double($total)}]
    utl::info FLW 812 [format "pin_placement: %-7s %3d pins, x %.2f to %.2f" $name [llength $ports] $start $end]
    set step [expr {($end - $start) / [llength $ports]}]
    set index 0
    foreach port $ports {
      set centre [expr {$start + ($index + 0.5) * $step}]
      set x [expr {$track_offset + round(($centre - $track_offset) / $track) * $track}]
      place_pin -pin_name $port -layer M5 -location [list $x [expr {$pin_depth / 2}]] -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
      incr index
    }
    set start $end
  }
}

place_side $west_groups [expr {$die_left + $edge_margin}] $middle_left
place_side [list middle $middle_group] $middle_left $middle_right
place_side $east_groups $middle_right [expr {$die_right - $edge_margin}]
