# Broadcast repeater trees

# A register of the command issue unit drives the same bit to the strips of
# both partition rows. The flow's repeaters for such a net formed one chain
# that served the south strips first and then turned north, so the north
# strips' branch left from a repeater in the south channel and ran back
# across the die (update key bit 81 in top-route-10: 352 um of routed wire
# on one net, 293 ps in one stage, -254.6 ps at SS). The procedures below
# take every repeater out of such a tree and give each row its own chain,
# starting at the driver, with one repeater every STEP um.

source [file join [file dirname [info script]] hold_delay_cells.tcl]

# Repeaters, and the sinks that they serve, of the tree below a net
proc broadcast_tree {net} {
  set buffers {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUFx|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Split the strip sinks of a net into chains: {row side} -> sinks
proc broadcast_chains {net middle column} {
  set driver [$net getFirstOutput]
  lassign [pin_location $driver] x0 y0
  set chains {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^g_strip\\?\[} [[$iterm getInst] getName]]} continue
    lassign [pin_location $iterm] x y
    set row [expr {$y > $middle ? "north" : "south"}]
    set side [expr {$x >= [path_corner $x0 $y0 $y $column] ? "east" : "west"}]
    dict lappend chains "$row $side" $iterm
  }
  return $chains
}

# The path from a driver to a row: along the row when the driver is in its
# channel, else west to the west column, up or down it, and east along the
# row, because the top places no cell over a partition or in the channels
# between them (clear_channels). Returns the x of the path's turn into the row.
proc path_corner {x0 y0 y1 column} {
  if {abs($y1 - $y0) < 40.0} {
    return $x0
  }
  return [expr {min($x0, $column)}]
}

proc path_length {x0 y0 x y column} {
  set corner [path_corner $x0 $y0 $y $column]
  return [expr {abs($x0 - $corner) + abs($y - $y0) + abs($x - $corner)}]
}

# Point at a distance along that path
proc path_point {x0 y0 x1 y1 column distance} {
  set corner [path_corner $x0 $y0 $y1 $column]
  set legs [list [list [expr {$corner - $x0}] 0] [list 0 [expr {$y1 - $y0}]] [list [expr {$x1 - $corner}] 0]]
  set x $x0
  set y $y0
  foreach leg $legs {
    lassign $leg dx dy
    set length [expr {abs($dx) + abs($dy)}]
    if {$distance <= $length} {
      if {$length > 0} {
        set x [expr {$x + $dx * $distance / $length}]
        set y [expr {$y + $dy * $distance / $length}]
      }
      return [list $x $y]
    }
    set distance [expr {$distance - $length}]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  return [list $x $y]
}

# Wire length from a sink back through its repeaters to the root's driver
proc tree_length {sink} {
  lassign [pin_location $sink] x y
  set length 0.0
  set net [$sink getNet]
  while {1} {
    set driver [$net getFirstOutput]
    lassign [pin_location $driver] dx dy
    set length [expr {$length + abs($dx - $x) + abs($dy - $y)}]
    set x $dx
    set y $dy
    set inst [$driver getInst]
    if {![regexp {^(BUFx|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $length
}

# Nets from a non-repeater driver whose trees reach strip registers' data
# pins in both rows and nothing else, where a sink's repeaters take it more
# than 30% and 30 um longer than the path above. The scan enable and reset
# trees, which also reach other registers, keep their own repeaters, and so
# does a tree that this step built before.
proc find_broadcast_nets {block middle column} {
  set found {}
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^(BUFx|HB)} [[[$driver getInst] getMaster] getName]]} continue
    lassign [broadcast_tree $net] buffers sinks
    set rows {}
    set others 0
    foreach iterm $sinks {
      if {[regexp {^g_strip\\?\[} [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lassign [pin_location $iterm] x y
        dict set rows [expr {$y > $middle}] 1
      } else {
        incr others
      }
    }
    if {[dict size $rows] != 2 || $others} continue
    lassign [pin_location $driver] x0 y0
    set detour 0
    foreach iterm $sinks {
      lassign [pin_location $iterm] x y
      set planned [path_length $x0 $y0 $x $y $column]
      if {[tree_length $iterm] > 1.3 * $planned + 30.0} {
        set detour 1
      }
    }
    if {$detour} {
      lappend found [list $driver $buffers]
    } else {
      incr kept
    }
  }
  puts "broadcast: $kept nets to both rows keep their repeaters"
  return $found
}

# A point inside a macro, stepped out past its nearest edge. insert_buffer
# moves a cell off a macro with the legalizer's grid, which it may not have
# built yet (SIGFPE).
proc clear_of_macros {macros point} {
  set x [ord::microns_to_dbu [lindex $point 0]]
  set y [ord::microns_to_dbu [lindex $point 1]]
  foreach inst $macros {
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      lassign [outside_macro $box $x $y] x y
      break
    }
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Take a repeater out by moving its loads to its input net. remove_buffers
# stops with GRT-0703 while an incremental global route is open on a
# routed database, since it merges the two nets' routes at the repeater's
# pins.
proc remove_repeater {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    error "broadcast: [$output getName] drives a port"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc rebuild_broadcast_trees {cell step} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
  set column {}
  foreach inst [$block getInsts] {
    if {[string match u_shard* [$inst getName]]} {
      lappend column [ord::dbu_to_microns [[$inst getBBox] xMin]]
    }
  }
  if {[llength $column] == 0} {
    error "broadcast: no partition found"
  }
  set column [expr {[tcl::mathfunc::min {*}$column] - 2.0}]

  # Take the old repeaters out
  set found [find_broadcast_nets $block $middle $column]
  set removed 0
  foreach entry $found {
    incr removed [llength [lindex $entry 1]]
  }
  puts "broadcast: [llength $found] nets reach strips in both rows through $removed repeaters with a detour"
  if {[llength $found] == 0} {
    return 0
  }
  foreach entry $found {
    foreach inst [lindex $entry 1] {
      remove_repeater $inst
    }
  }

  # Estimate every net again, because insert_buffer stops with EST-0104
  # on the parasitics of nets that were edited outside the resizer. The
  # caller reads the routed parasitics back.
  estimate_parasitics -placement

  # Give each row and side its own chain
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set inserted 0
  set index 0
  foreach entry $found {
    set driver [lindex $entry 0]
    set net [$driver getNet]
    lassign [broadcast_tree $net] left sinks
    if {[llength $left]} {
      error "broadcast: [llength $left] repeaters left on [$net getName]"
    }
    lassign [pin_location $driver] x0 y0
    dict for {key chain} [broadcast_chains $net $middle $column] {
      set far 0.0
      set y1 0.0
      set distances {}
      foreach iterm $chain {
        lassign [pin_location $iterm] x y
        set y1 [expr {$y1 + $y / [llength $chain]}]
      }
      foreach iterm $chain {
        lassign [pin_location $iterm] x y
        set distance [path_length $x0 $y0 $x $y1 $column]
        lappend distances [list $iterm $distance]
        set far [expr {max($far, $distance)}]
      }
      set corner [path_corner $x0 $y0 $y1 $column]
      set x1 [expr {[lindex $key 1] eq "east" ? $corner + $far : $corner - $far}]
      set current $net
      for {set point 0.0} {$point < $far - $step / 4} {set point [expr {$point + $step}]} {
        set loads {}
        foreach pair $distances {
          if {[lindex $pair 1] > $point} {
            lappend loads [string map {\\ {}} [[lindex $pair 0] getName]]
          }
        }
        if {[llength $loads] == 0} break
        set target [expr {[llength $loads] > 1 ? [list -net [string map {\\ {}} [$current getName]]] : {}}]
        insert_buffer -buffer_cell $cell {*}$target -load_pins [get_pins $loads] \
          -location [clear_of_macros $macros [path_point $x0 $y0 $x1 $y1 $column $point]] \
          -buffer_name broadcast_$index -net_name broadcast_net_$index
        incr inserted
        incr index
        set current [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $loads 0]]]]
      }
    }
  }
  puts "broadcast: $inserted repeaters ($cell, every $step um) in their place"
  return $inserted
}
