# Clock leaf split

# Group the sinks of a net by distance: a sink joins every group that has a
# member within reach of it
proc clock_sink_groups {sinks reach} {
  set groups {}
  foreach sink $sinks {
    lassign $sink pin x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list [concat $joined [list $sink]]]]
  }
  return $groups
}

# The register clock pins over the slew limit at a corner, by net
proc clock_pins_over {corner limit} {
  set scene [list [sta::find_scene $corner]]
  set over {}
  foreach pin [all_registers -clock_pins] {
    set worst 0.0
    foreach edge {rise fall} {
      set worst [expr {max($worst, [string trim [[lindex [$pin vertices] 0] slew_scenes_string $edge $scene max 0 4]])}]
    }
    if {$worst > $limit} {
      dict lappend over [get_nets -of_objects $pin] [format "%s %.1f ps" [get_full_name $pin] $worst]
    }
  }
  return $over
}

# Split each buffered leaf net of those pins. The group of sinks nearest the
# driver stays on it, and each other group gets a buffer of the driver's cell
# at its middle. The report entry's leaf buffer drove nine registers 12 to
# 22 um south of it and one 47 um away, which read 56 to 126 ps at TT
# (shard-route-07). A copy of the driver fed from the driver's input, tried
# first, put that 47 um wire on the parent net of the report entry's whole
# tree, and FF hold then read -31.6 ps on 56 endpoints. Returns the new
# buffers and their nets.
proc split_clock_leaves {over reach tag} {
  set block [ord::get_db_block]
  set added {}
  dict for {sta_net pins} $over {
    set net [sta::sta_to_db_net $sta_net]
    set name [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "$tag: $name is not a buffered leaf, left as it is ([join $pins {, }])"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sinks {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set groups [clock_sink_groups $sinks $reach]
    set kept ""
    set nearest ""
    foreach group $groups {
      foreach member $group {
        set distance [expr {abs([lindex $member 1] - [ord::dbu_to_microns $driver_x])
                            + abs([lindex $member 2] - [ord::dbu_to_microns $driver_y])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set kept $group
        }
      }
    }

    # Insert the group buffers with the net and its driver free for the edit
    set master [[[$driver getInst] getMaster] getName]
    set touch [lmap object [list $net [$driver getInst]] {
      if {![$object isDoNotTouch]} continue
      $object setDoNotTouch 0
      set object
    }]
    foreach group $groups {
      if {$group eq $kept} continue
      set count [expr {[llength $added] / 2 + 1}]
      set x [expr {[::tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      set y [expr {[::tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
      set loads [lmap member $group {lindex $member 0}]
      insert_buffer -buffer_cell $master -net $sta_net -load_pins $loads \
        -location [list $x $y] -buffer_name clock_split_$count -net_name clock_split_net_$count
      set split_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
      set buffer [[$split_net getFirstOutput] getInst]
      $split_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $split_net setNonDefaultRule [$net getNonDefaultRule]
      }
      lappend added $buffer $split_net
      puts [format "%s: %d sinks of %s moved to %s at (%.1f %.1f)" $tag [llength $group] $name [$buffer getName] $x $y]
    }
    foreach object $touch {
      $object setDoNotTouch 1
    }
    puts "$tag: $name split into [llength $groups] groups ([join $pins {, }])"
  }
  return $added
}
