# Top clock structure

# Place the clock unit
source [file join [file dirname [info script]] clock_unit_placement.tcl]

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

# Build the trunk from the mux along the core's south edge and up the
# column's east side to the gates. The first repeater stands beside the mux,
# because the mux's AO22x2 took about 100 ps to drive the first stretch.
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_step [ord::microns_to_dbu 80.0]
lassign [$mux getLocation] start_x start_y
set horizontal [expr {$crossing_x - $start_x}]
set trunk_length [expr {$horizontal + $crossing_y - $start_y}]
set trunk_count [expr {max(1, round(double($trunk_length) / $trunk_step))}]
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

# Build each group's branch: a repeater beside the gate, repeaters east
# along the channel, and one beyond the partition's pin edge, which the
# branch reaches over the partition. Every branch has the same number of
# channel repeaters, and the nearer ones are padded to the farthest below.
# The branches are SLVT like the trunk: with LVT they took 157 to 162 ps, and
# flat clk insertion was 6.4 ps over its target (top-place-04).
set branch_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_L
set tile 60.0
set branch_step [ord::microns_to_dbu $::env(CLOCK_BRANCH_STEP)]
set longest 0
dict for {name pin} $pins {
  set longest [expr {max($longest, [lindex $pin 0] - $crossing_x)}]
}
set channel_count [expr {max(1, round(double($longest) / $branch_step))}]
set trees {}
foreach group {0 1 2 3} gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set partition_pin [[$block findInst u_shard$group] findITerm clk]
  if {[$partition_pin getNet] ne $gate_net} {
    utl::error FLW 1114 "clock structure: u_shard$group/clk is not on group $group's gate"
  }
  lassign [dict get $pins u_shard$group] pin_x pin_y outside_y
  lappend structure_nets $gate_net

  # Split the group's registers between the column feed beside the gate and
  # the strip feed beside the partition pin, each register to the nearer
  set column_loads {}
  set strip_loads {}
  foreach iterm [clock_loads $gate_net] {
    if {$iterm eq $partition_pin} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $crossing_x) + abs($y - $crossing_y) < abs($x - $pin_x) + abs($y - $outside_y)} {
      lappend column_loads $iterm
    } else {
      lappend strip_loads $iterm
    }
  }
  set x [expr {$crossing_x - [ord::microns_to_dbu 3.0]}]
  set net [clock_buffer $branch_cell clock_column_$group $gate_net $column_loads $x $crossing_y]
  lappend trees {*}[clock_split $net clock_column_$group $tap_cell $tile]

  # Repeat along the channel and cross the partition
  set branch_loads [concat $strip_loads [list $partition_pin]]
  set net $gate_net
  for {set stage 0} {$stage <= $channel_count} {incr stage} {
    set x [expr {$crossing_x + ($pin_x - $crossing_x) * $stage / $channel_count}]
    set net [clock_buffer $branch_cell clock_branch_${group}_$stage $net $branch_loads $x $crossing_y]
    set branch_loads [clock_loads $net]
    lappend structure_nets $net
  }
  set net [clock_buffer $branch_cell clock_branch_${group}_end $net $branch_loads $pin_x $outside_y]
  lappend structure_nets $net
  set x [expr {$pin_x + [ord::microns_to_dbu 3.0]}]
  set net [clock_buffer $branch_cell clock_strip_$group $net $strip_loads $x $outside_y]
  lappend trees {*}[clock_split $net clock_strip_$group $tap_cell $tile]
  utl::info FLW 1115 [format "clock structure: group %d branch of %d %s to (%.2f, %.2f) um, %d column and %d strip registers" \
    $group [expr {$channel_count + 2}] $branch_cell [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] \
    [llength $column_loads] [llength $strip_loads]]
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

# Pad the nearer branches to the farthest partition pin
set_propagated_clock [all_clocks]
proc clock_latest_pin {} {
  tcl::mathfunc::max {*}[lmap group {0 1 2 3} {clock_arrival [get_pins u_shard$group/clk]}]
}
set plan {}
foreach group {0 1 2 3} {
  lappend plan clock_branch_${group}_0 clock_branch_$group [list clock_arrival [get_pins u_shard$group/clk]] clock_latest_pin
}
foreach {prefix now goal count} [clock_balance $plan] {
  utl::info FLW 1116 [format "clock structure: %s partition pin at %.1f ps after %d pads, latest pin %.1f ps" \
    $prefix $now $count $goal]
}

# Read the partition's insertion delay at the slow corner from its view
set partition_master [[[$block findInst u_shard0] getMaster] getName]
set view ""
foreach path $::env(SLOW_LIB_FILES) {
  if {[file tail $path] eq "${partition_master}_slow.lib"} {
    set view $path
  }
}
if {$view eq ""} {
  utl::error FLW 1117 "clock structure: no ${partition_master}_slow.lib in SLOW_LIB_FILES"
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
set inside [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
utl::info FLW 1119 [format "clock structure: partition insertion %.1f to %.1f ps in %s" {*}$insertion $view]

# Build the local trees
clock_tap_trees $trees

# Pad each column and strip feed so that its latest tree meets the middle of
# the partition's insertion after its own partition pin, then pad every
# earlier gate and register tap below it to the same point
set ::clock_gate_pads 0
set feeds {}
set trims {}
foreach group {0 1 2 3} {
  set target [list expr "\[clock_arrival \[get_pins u_shard$group/clk\]\] + $inside"]
  foreach feed [list clock_column_$group clock_strip_$group] {
    set below [clock_split_plan $feed $target]
    lappend feeds $feed $feed [list clock_latest $below] $target
    lappend trims {*}$below
  }
}
lappend feeds clock_root clock_root [list clock_middle [get_pins clock_root/Y]] \
  [list expr "\[clock_latest_pin\] + $inside"]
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

# Connect the new cells' supplies
global_connect
