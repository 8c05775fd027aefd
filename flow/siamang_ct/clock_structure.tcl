# Top clock structure

# Place the clock unit
source [file join [file dirname [info script]] clock_unit_placement.tcl]

# Return the length of a path of horizontal and vertical runs
proc path_length {path} {
  set length 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from from_x from_y
    lassign $to to_x to_y
    incr length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  }
  return $length
}

# Return whether a path keeps off every partition
proc path_clear {path} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from from_x from_y
    lassign $to to_x to_y
    foreach box $::corridor_blocks {
      lassign $box x_low y_low x_high y_high
      if {min($from_x, $to_x) < $x_high && max($from_x, $to_x) > $x_low
          && min($from_y, $to_y) < $y_high && max($from_y, $to_y) > $y_low} {
        return 0
      }
    }
  }
  return 1
}

# Return the shortest path from one point to another that keeps off the
# partitions: an L, or three runs whose middle one follows a corridor.
# Between paths of one length the L whose first run is along the given
# axis wins, so that paths from one feed share their first stretch.
proc corridor_path {from to {first vertical}} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set vertical [list $from [list $from_x $to_y] $to]
  set horizontal [list $from [list $to_x $from_y] $to]
  set candidates [expr {$first eq "vertical" ? [list $vertical $horizontal] : [list $horizontal $vertical]}]
  foreach x $::corridor_xs {
    lappend candidates [list $from [list $x $from_y] [list $x $to_y] $to]
  }
  foreach y $::corridor_ys {
    lappend candidates [list $from [list $from_x $y] [list $to_x $y] $to]
  }
  set best {}
  foreach path $candidates {
    if {![path_clear $path]} continue
    if {$best eq "" || [path_length $path] < [path_length $best]} {
      set best $path
    }
  }
  if {$best eq ""} {
    utl::warn FLW 1122 [format "clock structure: no open path from (%.1f, %.1f) to (%.1f, %.1f) um" \
      {*}[lmap value [concat $from $to] {ord::dbu_to_microns $value}]]
    return $vertical
  }
  return $best
}

# Return the point at a distance along a path
proc path_point {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$distance <= $length && $length > 0} {
      return [list [expr {$from_x + ($to_x - $from_x) * $distance / $length}] \
        [expr {$from_y + ($to_y - $from_y) * $distance / $length}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $path end]
}

# Drive each load of a feed through repeaters every step along its path
# from the feed. A repeater stands at every whole step short of the load by
# more than a quarter step, so loads whose paths share a stretch share its
# repeaters. Return the number of repeaters.
proc corridor_repeaters {feed cell step first} {
  set block [ord::get_db_block]
  set inst [$block findInst $feed]
  set net [[$inst findITerm Y] getNet]
  set from [$inst getLocation]
  set nodes [dict create]
  set ends {}
  foreach iterm [clock_loads $net] {
    set path [corridor_path $from [[$iterm getInst] getLocation] $first]
    set length [path_length $path]
    set key ""
    for {set distance $step} {$distance < $length - $step / 4} {incr distance $step} {
      set point [path_point $path $distance]
      set parent $key
      append key /[join $point ,]
      if {![dict exists $nodes $key]} {
        dict set nodes $key [list {*}$point $parent]
      }
    }
    if {$key ne ""} {
      lappend ends $iterm $key
    }
  }

  # Parents come first in the dictionary, because each path adds its
  # repeaters from the feed out
  set nets [dict create "" $net]
  set index 0
  dict for {key node} $nodes {
    lassign $node x y parent
    dict set nets $key [clock_buffer $cell ${feed}_repeater_[incr index] [dict get $nets $parent] {} $x $y]
  }
  foreach {iterm key} $ends {
    $iterm disconnect
    $iterm connect [dict get $nets $key]
  }
  return $index
}

# Find the root clock and the group gates
set mux [$block findInst u_clock_unit.u_clock_mux.u_select]
if {$mux eq "NULL"} {
  utl::error FLW 1111 "clock structure: no clock mux u_clock_unit.u_clock_mux.u_select"
}
set root_net [[$mux findITerm Y] getNet]
set gates {}
foreach group {0 1 2 3} {
  set gate [$block findInst "u_clock_unit.g_group\\\[$group\\\].u_gate.u_icg"]
  if {$gate eq "NULL"} {
    utl::error FLW 1112 "clock structure: no clock gate for group $group"
  }
  lappend gates $gate
}
set structure_nets [list $root_net]

# Swap the mux and the group gates to SLVT, because every clock path
# passes them. At SS this took 5.9 ps (mux) and 4.7 ps (gate) off the flat
# insertion of top-route-07.
foreach inst [concat [list $mux] $gates] {
  set name [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1127 "clock structure: no cell $name"
  }
  $inst swapMaster $master
}

# Build the trunk from the mux along the core's south edge and up the
# column's east side to the gates. The first repeater stands beside the mux,
# because the mux's AO22x2 took about 100 ps to drive the first stretch.
# An inverting trunk keeps an even number of stages, so the gates see the
# root clock's rising edge.
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set trunk_step [ord::microns_to_dbu 80.0]
lassign [$mux getLocation] start_x start_y
set horizontal [expr {$crossing_x - $start_x}]
set trunk_length [expr {$horizontal + $crossing_y - $start_y}]
set trunk_count [expr {max(1, round(double($trunk_length) / $trunk_step))}]
if {[string match INV* $trunk_cell] && $trunk_count % 2 == 0} {
  incr trunk_count
}
set net $root_net
for {set stage 0} {$stage <= $trunk_count} {incr stage} {
  set distance [expr {$trunk_length * $stage / $trunk_count}]
  if {$distance <= $horizontal} {
    set x [expr {$start_x + $distance}]
    set y $start_y
  } else {
    set x $crossing_x
    set y [expr {$start_y + $distance - $horizontal}]
  }
  set net [clock_buffer $trunk_cell clock_trunk_$stage $net [clock_loads $net] $x $y]
  lappend structure_nets $net

  # Keep each stage where it stands. The tree step's repair_clock_inverters
  # would otherwise replace an inverter by a copy beside its load.
  [$block findInst clock_trunk_$stage] setDoNotTouch 1
}
utl::info FLW 1113 [format "clock structure: trunk of %d %s over %.1f um" \
  [expr {$trunk_count + 1}] $trunk_cell [ord::dbu_to_microns $trunk_length]]

# Give the phase counter and the reset synchronizer a tap of their own,
# padded below like the groups' registers
set gate_clocks [lmap gate $gates {$gate findITerm CLK}]
set root_loads [lmap iterm [clock_loads $net] {
  if {$iterm in $gate_clocks} continue
  set iterm
}]
clock_buffer BUFx12f_ASAP7_75t_L clock_root $net $root_loads [expr {$crossing_x - [ord::microns_to_dbu 3.0]}] $crossing_y

# Find each partition's clock pin and a point just outside its pin edge
set pins {}
foreach partition $partitions {
  set box [[$partition findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [$partition getBBox]
  if {$pin_y - [$outline yMin] < [$outline yMax] - $pin_y} {
    set outside_y [expr {[$outline yMin] - [ord::microns_to_dbu 2.5]}]
  } else {
    set outside_y [expr {[$outline yMax] + [ord::microns_to_dbu 2.5]}]
  }
  dict set pins [$partition getName] [list $pin_x $pin_y $outside_y]
}

# Find the open corridors around the partitions: the column's east side,
# the channel between the partition rows, the one between their columns,
# and the south and north strips
set ::corridor_blocks [lmap partition $partitions {
  set box [$partition getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set lefts [lsort -integer -unique [lmap box $::corridor_blocks {lindex $box 0}]]
set rights [lsort -integer -unique [lmap box $::corridor_blocks {lindex $box 2}]]
set margin [ord::microns_to_dbu 2.5]
set ::corridor_xs [list $crossing_x [expr {([lindex $rights 0] + [lindex $lefts end]) / 2}]]
set ::corridor_ys [list \
  [expr {[tcl::mathfunc::min {*}[lmap box $::corridor_blocks {lindex $box 1}]] - $margin}] \
  $crossing_y \
  [expr {[tcl::mathfunc::max {*}[lmap box $::corridor_blocks {lindex $box 3}]] + $margin}]]

# Move a split's gate, macro and register feeds beside its source, then
# repeat the way from there to every gate and tap
proc feed_repeaters {name cell step first} {
  set block [ord::get_db_block]
  lassign [[$block findInst $name] getLocation] x y
  set count 0
  foreach kind {gates macros registers} {
    set feed [$block findInst ${name}_$kind]
    if {$feed eq "NULL"} continue
    $feed setLocation $x $y
    incr count [corridor_repeaters ${name}_$kind $cell $step $first]
  }
  return $count
}

# Build each group's branch from a repeater beside the gate, along the
# column's east side and the strip, to a repeater just outside the
# partition's pin edge. Every branch has the same number of repeaters, and
# the nearer ones are padded to the farthest below. The branches of
# top-route-06 crossed a partition in one 103 um stretch, where no repeater
# can stand, and at FF sign-off put the strips' registers at 0.35 to
# 0.37 ns against 0.29 to 0.33 ns for the column's.
# The branches are SLVT like the trunk: with LVT they took 157 to 162 ps, and
# flat clk insertion was 6.4 ps over its target (top-place-04).
set branch_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_L
set tile 60.0
set branch_step [ord::microns_to_dbu $::env(CLOCK_BRANCH_STEP)]
set gate_point [list $crossing_x $crossing_y]
set branch_paths {}
dict for {name pin} $pins {
  lassign $pin pin_x pin_y outside_y
  dict set branch_paths $name [corridor_path $gate_point [list $pin_x $outside_y]]
}
set longest [tcl::mathfunc::max {*}[lmap path [dict values $branch_paths] {path_length $path}]]
set branch_count [expr {max(1, round(double($longest) / $branch_step))}]

# Repeat every feed's way to its gates and taps, so that the estimate that
# the pads are balanced on stays close to the routed wires at both corners.
# In top-route-06 a feed stood in the middle of its registers' box and ran
# up to 434 um of unbuffered wire across the partitions to its taps, about
# 130 ps at FF once routed on M6 and M7.
set repeater_cell BUFx12f_ASAP7_75t_L
set repeater_step [ord::microns_to_dbu $::env(CLOCK_REPEATER_STEP)]
set trees {}
foreach group {0 1 2 3} gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set partition_pin [[$block findInst u_shard$group] findITerm clk]
  if {[$partition_pin getNet] ne $gate_net} {
    utl::error FLW 1114 "clock structure: u_shard$group/clk is not on group $group's gate"
  }
  lassign [dict get $pins u_shard$group] pin_x pin_y outside_y
  set branch_path [dict get $branch_paths u_shard$group]
  set strip_point [list [expr {$pin_x + [ord::microns_to_dbu 3.0]}] $outside_y]
  lappend structure_nets $gate_net

  # Split the group's registers between the column feed beside the gate and
  # the strip feed beside the partition pin, each register to the one with
  # the shorter open path
  set column_loads {}
  set strip_loads {}
  foreach iterm [clock_loads $gate_net] {
    if {$iterm eq $partition_pin} continue
    set location [[$iterm getInst] getLocation]
    if {[path_length [corridor_path $gate_point $location]] < [path_length [corridor_path $strip_point $location horizontal]]} {
      lappend column_loads $iterm
    } else {
      lappend strip_loads $iterm
    }
  }
  set x [expr {$crossing_x - [ord::microns_to_dbu 3.0]}]
  set net [clock_buffer $branch_cell clock_column_$group $gate_net $column_loads $x $crossing_y]
  lappend trees {*}[clock_split $net clock_column_$group $tap_cell $tile]
  set column_repeaters [feed_repeaters clock_column_$group $repeater_cell $repeater_step vertical]

  # Repeat along the branch's path
  set branch_loads [concat $strip_loads [list $partition_pin]]
  set net $gate_net
  set length [path_length $branch_path]
  for {set stage 0} {$stage <= $branch_count} {incr stage} {
    lassign [path_point $branch_path [expr {$length * $stage / $branch_count}]] x y
    set name [expr {$stage < $branch_count ? "clock_branch_${group}_$stage" : "clock_branch_${group}_end"}]
    set net [clock_buffer $branch_cell $name $net $branch_loads $x $y]
    set branch_loads [clock_loads $net]
    lappend structure_nets $net
  }
  set net [clock_buffer $branch_cell clock_strip_$group $net $strip_loads {*}$strip_point]
  lappend trees {*}[clock_split $net clock_strip_$group $tap_cell $tile]
  set strip_repeaters [feed_repeaters clock_strip_$group $repeater_cell $repeater_step horizontal]
  utl::info FLW 1115 [format "clock structure: group %d branch of %d %s over %.1f um to (%.2f, %.2f) um, %d column and %d strip registers" \
    $group [expr {$branch_count + 1}] $branch_cell [ord::dbu_to_microns $length] [ord::dbu_to_microns $pin_x] \
    [ord::dbu_to_microns $pin_y] [llength $column_loads] [llength $strip_loads]]
  utl::info FLW 1123 [format "clock structure: group %d feeds repeated every %.0f um, %d %s in the column and %d in the strip" \
    $group [ord::dbu_to_microns $repeater_step] $column_repeaters $repeater_cell $strip_repeaters]
}

# Route the trunk and the branches at double spacing. Double width broke
# the rectangle-only rule of M4 and M5, which the detailed router could not
# repair (top-route-06).
set rule [$block findNonDefaultRule clock_spaced]
if {$rule eq "NULL"} {
  create_ndr -name clock_spaced -spacing {*2}
  set rule [$block findNonDefaultRule clock_spaced]
}
foreach net $structure_nets {
  $net setNonDefaultRule $rule
}

# Balance on the mean of the arrivals at the corners that
# CLOCK_BALANCE_CORNERS names. The LVT pads speed up more from SS to FF than
# the SLVT branches and the wire, so the taps balanced at SS alone are 1.5
# to 50 ps early at FF. The mean of SS and FF gained only 3.5 ps of register
# spread at FF on the global routes and cost 14 ps at SS (top-cts-03): the
# estimate still misses single taps by up to 28 ps, as much as it corrects.
set ::balance_corners $::env(CLOCK_BALANCE_CORNERS)
proc clock_arrival_at {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner \\S+ (\\S+) \\^ \\(clock prop" [$path tag] -> clock]} continue
    set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 1125 "clock structure: no propagated clock reaches [get_full_name $pin] at $corner"
  }
  return $latest
}

proc clock_arrival_mean {pin} {
  set total 0.0
  foreach corner $::balance_corners {
    set total [expr {$total + [clock_arrival_at $pin $corner]}]
  }
  expr {$total / [llength $::balance_corners]}
}

# Return the middle of the earliest and latest arrivals below an output
# pin, at one corner or the mean of the balance corners
proc clock_middle_at {pin corner} {
  set arrivals [lmap sink [clock_sinks $pin] {clock_arrival_at $sink $corner}]
  if {![llength $arrivals]} {
    utl::error FLW 1126 "clock structure: no register below [get_full_name $pin]"
  }
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
}

proc clock_middle_mean {pin} {
  set total 0.0
  foreach corner $::balance_corners {
    set total [expr {$total + [clock_middle_at $pin $corner]}]
  }
  expr {$total / [llength $::balance_corners]}
}

# Pad the nearer branches to the farthest partition pin
set_propagated_clock [all_clocks]
proc clock_latest_pin {} {
  tcl::mathfunc::max {*}[lmap group {0 1 2 3} {clock_arrival_mean [get_pins u_shard$group/clk]}]
}
set plan {}
foreach group {0 1 2 3} {
  lappend plan clock_branch_${group}_0 clock_branch_$group [list clock_arrival_mean [get_pins u_shard$group/clk]] clock_latest_pin
}
foreach {prefix now goal count} [clock_balance $plan] {
  utl::info FLW 1116 [format "clock structure: %s partition pin at %.1f ps after %d pads, latest pin %.1f ps" \
    $prefix $now $count $goal]
}

# Read the partition's insertion delay at a corner from its view, and
# return the middle of its earliest and latest
proc partition_insertion {corner} {
  set master [[[[ord::get_db_block] findInst u_shard0] getMaster] getName]
  set view ""
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $path] eq "${master}_$corner.lib"} {
      set view $path
    }
  }
  if {$view eq ""} {
    utl::error FLW 1117 "clock structure: no ${master}_$corner.lib among the $corner views"
  }
  set handle [open $view]
  set text [read $handle]
  close $handle
  set insertion {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 1118 "clock structure: no ${kind}_clock_tree_path in $view"
    }
    lappend insertion $value
  }
  utl::info FLW 1119 [format "clock structure: partition insertion %.1f to %.1f ps in %s" {*}$insertion $view]
  expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}
}
set ::inside {}
foreach corner [lsort -unique [concat slow fast $::balance_corners]] {
  dict set ::inside $corner [partition_insertion $corner]
}

# Return the target of the top's own registers behind a partition: the
# middle of the partition's insertion after its own pin, moved by
# CLOCK_TARGET_OFFSET, at one corner or the mean of the balance corners
set ::target_offset $::env(CLOCK_TARGET_OFFSET)
proc partition_target_at {partition corner} {
  expr {[clock_arrival_at [get_pins $partition/clk] $corner] + [dict get $::inside $corner] + $::target_offset}
}

proc partition_target_mean {partition} {
  set total 0.0
  foreach corner $::balance_corners {
    set total [expr {$total + [partition_target_at $partition $corner]}]
  }
  expr {$total / [llength $::balance_corners]}
}

proc partition_target_latest {} {
  tcl::mathfunc::max {*}[lmap group {0 1 2 3} {partition_target_mean u_shard$group}]
}

# Build the local trees
clock_tap_trees $trees

# Spread the roots that CLOCK_ROOT_SPREAD names (a net pattern and a radius
# in um), and legalize them
source [file join [file dirname [info script]] spread_roots.tcl]
if {[info exists ::env(CLOCK_ROOT_SPREAD)]} {
  lassign $::env(CLOCK_ROOT_SPREAD) pattern radius
  if {[clock_spread_roots [lsearch -all -inline -glob $trees $pattern] [ord::microns_to_dbu $radius]]} {
    detailed_placement
  }
}

# Pad each column and strip feed so that its latest tree meets the middle of
# the partition's insertion after its own partition pin, then pad every
# earlier gate and register tap below it to the same point
# Return the plan entries that pad every gate and tap of a feed. Gates are
# found through the feed's repeaters, which clock_split_plan does not cross.
proc feed_plan {name target} {
  set plan {}
  if {[[ord::get_db_block] findInst ${name}_gates] ne "NULL"} {
    set queue [list [get_pins ${name}_gates/Y]]
    while {[llength $queue]} {
      set queue [lassign $queue driver]
      foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[string match ICG* [get_property $cell ref_name]]} {
          lappend plan [[sta::sta_to_db_inst $cell] getName] clock_gate_[incr ::clock_gate_pads] \
            [list clock_middle_mean $output] $target
        } elseif {[string match ${name}_gates_repeater_* [get_full_name $cell]]} {
          lappend queue $output
        }
      }
    }
  }
  foreach {tap prefix measure goal} [clock_split_plan $name $target] {
    if {[string match ${name}_macro_* $tap] || [string match ${name}_registers_* $tap]} {
      lappend plan $tap $prefix [list clock_middle_mean [lindex $measure 1]] $goal
    }
  }
  return $plan
}

set ::clock_gate_pads 0
set feeds {}
set trims {}
foreach group {0 1 2 3} {
  set target [list partition_target_mean u_shard$group]
  foreach feed [list clock_column_$group clock_strip_$group] {
    set below [feed_plan $feed $target]
    lappend feeds $feed $feed [list clock_latest $below] $target
    lappend trims {*}$below
  }
}
lappend feeds clock_root clock_root [list clock_middle_mean [get_pins clock_root/Y]] partition_target_latest
foreach {prefix now goal count} [clock_balance $feeds] {
  utl::info FLW 1120 [format "clock structure: %s latest tree at %.1f ps (middle) after %d pads, target %.1f ps" \
    $prefix $now $count $goal]
}
set spread {}
foreach {prefix now goal count} [clock_balance $trims] {
  lappend spread [expr {$now - $goal}]
}
utl::info FLW 1121 [format "clock structure: %d gates and taps padded, %.1f to %.1f ps from their targets" \
  [llength $spread] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# Report every gate and tap against its target at SS and at FF
detailed_placement
estimate_parasitics -placement
sta::find_timing
foreach corner {slow fast} {
  set spread {}
  foreach {name prefix measure target} $trims {
    set partition [lindex $target 1]
    lappend spread [expr {[clock_middle_at [lindex $measure 1] $corner] - [partition_target_at $partition $corner]}]
  }
  utl::info FLW 1124 [format "clock structure: at %s the %d gates and taps are %.1f to %.1f ps from their targets" \
    $corner [llength $spread] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}

# Connect the new cells' supplies
global_connect
