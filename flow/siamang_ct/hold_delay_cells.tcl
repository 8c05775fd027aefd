# Hold repair by delay cells

# Step a point inside a macro out past its nearest edge, by 1 um
proc outside_macro {box x y} {
  set step [ord::microns_to_dbu 1.0]
  set west [expr {$x - [$box xMin]}]
  set east [expr {[$box xMax] - $x}]
  set south [expr {$y - [$box yMin]}]
  set north [expr {[$box yMax] - $y}]
  set nearest [tcl::mathfunc::min $west $east $south $north]
  if {$nearest == $west} {
    return [list [expr {[$box xMin] - $step}] $y]
  } elseif {$nearest == $east} {
    return [list [expr {[$box xMax] + $step}] $y]
  } elseif {$nearest == $south} {
    return [list $x [expr {[$box yMin] - $step}]]
  }
  return [list $x [expr {[$box yMax] + $step}]]
}

# Put a delay cell in front of each load that misses hold, with a margin,
# at any corner where setup at the pin has room for it. On a routed top,
# repair_timing -hold stopped with the fast corner 41 ps short while the
# slow corner held (top-route-06's ECO). Each round reads every failing
# endpoint before it edits, because an edit leaves the found paths stale.
# The margin and the room are in the Liberty's time unit (ps on this kit).
proc repair_hold_by_delay_cells {cell rounds margin room prefix {report 1}} {
  set block [ord::get_db_block]
  set inserted 0
  set number 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set failing [dict create]
    foreach corner $::env(CORNERS) {
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $failing $name] || $slack < [dict get $failing $name]} {
          dict set failing $name $slack
        }
      }
    }
    # Judge the setup room of every pin before the first edit, because on
    # global routes the nets that an edit leaves open read hundreds of ps
    # of setup loss until the incremental route ends (-1,254.6 ps in
    # top-grt-02, -13.7 ps once routed)
    set pins {}
    set skipped 0
    dict for {name slack} $failing {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin slack_max] < $room
          || [[[sta::sta_to_db_pin $pin] getInst] isDoNotTouch]} {
        incr skipped
        continue
      }
      lappend pins $pin
    }
    set count 0
    foreach pin $pins {
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]

      # Place the cell at the pin, not at the instance's origin, which for a
      # register file or a partition lies up to 120 um from its pin. A pin
      # of a macro takes the cell just outside the macro's edge nearest to
      # it, because insert_buffer moves a cell off a macro with the
      # legalizer's grid, which it may not have built yet (SIGFPE).
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lassign [outside_macro [$inst getBBox] $x $y] x y
      }
      while {[$block findInst ${prefix}_[incr number]] ne "NULL"} {}
      set before [sta::worst_slack_cmd max]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number

      # Log a cell that costs the worst setup slack more than 10 ps, where
      # the timing after an edit can be read
      set after [sta::worst_slack_cmd max]
      if {$report && $after < 0 && $before - $after > 10e-12} {
        puts [format "hold delay cell %s in front of %s took worst setup from %.1f to %.1f ps" \
          ${prefix}_$number $name [sta::time_sta_ui $before] [sta::time_sta_ui $after]]
      }
      incr inserted
      incr count
    }
    if {$report} {
      report_state "after delay cell round $round, $count inserted, $skipped kept or without setup room"
    } else {
      puts "hold delay cells: round $round, $count inserted, $skipped kept or without setup room"
    }
    if {$count == 0} break
  }
  return $inserted
}
