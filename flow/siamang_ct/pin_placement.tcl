# Top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_height / 2.0}]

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

# South edge from the southwest corner: clocks and reset, test and scan,
# then the command and response links under the command queue
set south_groups [list \
  clocks [list clk test_clk rst_n] \
  test [concat [ports_matching $block {test_mode scan_enable}] [ports_matching $block {scan_in*}] [ports_matching $block {scan_out*}]] \
  command [ports_matching $block {command_*}] \
  response [ports_matching $block {response_*}]]

# West edge around mid height: the request link below the result link
set west_groups [list \
  request [ports_matching $block {request_*}] \
  result [ports_matching $block {result_*}]]

# Stop on a port that no group takes, so none is left to the pin placer
set grouped [concat {*}[dict values $south_groups] {*}[dict values $west_groups]]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $grouped [$port getName]] < 0} {
    utl::error FLW 931 "pin_placement: port [$port getName] belongs to no interface group"
  }
}

# Place each group's pins in order at a fixed pitch of nine tracks, which
# is on the M4 and M5 track grids, starting from a track
set track 0.048
set pin_pitch [expr {9 * $track}]
proc place_groups {groups side start pitch} {
  set track 0.048
  set position [expr {round(($start - 0.012) / $track) * $track + 0.012}]
  foreach {name ports} $groups {
    set first $position
    foreach port $ports {
      if {$side eq "south"} {
        place_pin -pin_name $port -layer M5 -location [list $position 0] -force_to_die_boundary
      } else {
        place_pin -pin_name $port -layer M4 -location [list 0 $position] -force_to_die_boundary
      }
      set position [expr {$position + $pitch}]
    }
    utl::info FLW 932 [format "pin_placement: %-8s %3d pins, %s edge %.2f to %.2f" $name [llength $ports] $side $first [expr {$position - $pitch}]]
  }
}

# The clocks start at the corner, the west groups are centred on the column
place_groups $south_groups south 1.5 $pin_pitch
set west_count [llength [concat {*}[dict values $west_groups]]]
place_groups $west_groups west [expr {$middle - $west_count * $pin_pitch / 2.0}] $pin_pitch
