# Clock tree settings

# Estimate clock wires on M5, which has about a third of the resistance that
# the platform's default clock wire estimate assumes
set_wire_rc -clock -layer M5

proc clock_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else continue
  }
}

# Insert a buffer at (x, y) that takes over the given loads of a net, and
# return the buffer's output net. The net's name must differ from the
# buffer's, because a SPEF reader takes NAME:A for a node of net NAME when
# there is one.
proc clock_buffer {cell name net loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 1101 "clock structure: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1102 "clock structure: cannot create $name"
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Return the latest rising clock arrival at a pin at the slow corner, in
# ps. The pin's arrival property would also give data arrivals, which reach
# the top's clock nets through the mux select.
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
    set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 1103 "clock structure: no propagated clock reaches [get_full_name $pin]"
  }
  return $latest
}

# Collect the register and macro clock pins below a pin, through buffers,
# inverters and clock gates
proc clock_sinks {pin} {
  set sinks {}
  set queue [list $pin]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] \
            || [string match ICG* [get_property $cell ref_name]]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Return the middle of the earliest and latest arrivals below an output pin
proc clock_middle {pin} {
  set arrivals [lmap sink [clock_sinks $pin] {clock_arrival $sink}]
  if {![llength $arrivals]} {
    utl::error FLW 1104 "clock structure: no register below [get_full_name $pin]"
  }
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
}

# Return the latest arrival below an output pin
proc clock_last {pin} {
  set arrivals [lmap sink [clock_sinks $pin] {clock_arrival $sink}]
  if {![llength $arrivals]} {
    utl::error FLW 1109 "clock structure: no register below [get_full_name $pin]"
  }
  tcl::mathfunc::max {*}$arrivals
}

# Build the trees below the given nets. Each net's driver is put back where
# it stood, because the tree builder moves it to the root of its tree and the
# wire from the structure would then be driven by the stage before.
proc clock_tap_trees {nets} {
  set block [ord::get_db_block]
  set places {}
  foreach name $nets {
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    lappend places $driver [$driver getLocation]
  }
  clock_tree_synthesis {*}$::env(CLOCK_TAP_TREE_ARGS) -clk_nets [join $nets " "]
  foreach {driver place} $places {
    $driver setLocation {*}$place
  }

  # Move each leaf buffer into the middle of its registers. The builder
  # leaves some at the middle of their H-tree region, up to 60 um from the
  # registers, whose clock pins then saw 74 ps of slew at TT.
  set queue [lmap name $nets {$block findNet $name}]
  set moved 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads [clock_loads $net]
    set buffers [lmap iterm $loads {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set iterm
    }]
    if {[llength $buffers]} {
      # Skip the builder's dummy loads, whose outputs drive nothing
      foreach iterm $buffers {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    } elseif {[llength $loads] && [string match clkbuf_* [[[$net getFirstOutput] getInst] getName]]} {
      [[$net getFirstOutput] getInst] setLocation {*}[clock_centre $loads]
      incr moved
    }
  }
  detailed_placement
  set_propagated_clock [all_clocks]
  utl::info FLW 1110 "clock structure: [llength $nets] trees built, $moved leaf buffers moved to their registers"
}

# Add pads in front of a cell's clock input, or take them away. The pads
# are named after the prefix, and the highest number stands next to the cell.
proc clock_pad_count {prefix} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst ${prefix}_pad_[expr {$count + 1}]] ne "NULL"} {
    incr count
  }
  return $count
}

proc clock_pad_change {name prefix change} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  lassign [$inst getLocation] x y
  set count [clock_pad_count $prefix]
  for {} {$change > 0} {incr change -1} {
    incr count
    clock_buffer BUFx4f_ASAP7_75t_L ${prefix}_pad_$count [$input getNet] [list $input] $x $y
  }
  for {} {$change < 0 && $count > 0} {incr change} {
    set pad [$block findInst ${prefix}_pad_$count]
    set upstream [[$pad findITerm A] getNet]
    set downstream [[$pad findITerm Y] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $downstream
    incr count -1
  }
}

# Pad each cell of a plan (cell, pad prefix, measure, target) until its
# measure meets its target within half a pad. Targets are taken once, before
# any pad, so that one chain's overshoot cannot raise the others. Each pass
# measures every entry before it changes any, legalizes and estimates the
# wires again, because a net whose pins change loses its parasitics, and
# learns each chain's delay per pad from the pass before. The clocks must be
# propagated first, because ideal clock nets get no wires estimated.
proc clock_balance {plan} {
  set per_pad [dict create]
  set before [dict create]
  estimate_parasitics -placement
  sta::find_timing
  set goals [lmap {name prefix measure target} $plan {{*}$target}]
  for {set pass 1} {$pass <= 6} {incr pass} {
    if {$pass > 1} {
      detailed_placement
      estimate_parasitics -placement
      sta::find_timing
    }
    set report {}
    foreach {name prefix measure target} $plan goal $goals {
      lappend report $prefix [{*}$measure] $goal [clock_pad_count $prefix]
    }
    set changes 0
    foreach {name prefix measure target} $plan {prefix now goal count} $report {
      if {[dict exists $before $prefix]} {
        lassign [dict get $before $prefix] last_now last_count
        if {$count != $last_count} {
          dict set per_pad $prefix [expr {min(30.0, max(8.0, ($now - $last_now) / ($count - $last_count)))}]
        }
      }
      dict set before $prefix [list $now $count]
      set step [expr {[dict exists $per_pad $prefix] ? [dict get $per_pad $prefix] : 16.0}]
      set change [expr {max(round(($goal - $now) / $step), -$count)}]
      if {$change != 0} {
        clock_pad_change $name $prefix $change
        incr changes
      }
    }
    utl::info FLW 1105 "clock structure: balance pass $pass, $changes of [expr {[llength $plan] / 4}] pad chains changed"
    if {$changes == 0} break
  }
  return $report
}

# Return whether a clock load is a clock gate, a macro or a register
proc clock_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  if {[$master isBlock]} {
    return macro
  }
  return register
}

# Split a net's loads between a root buffer for its clock gates, placed in
# their middle (unless the net's driver already is one), a tap beside each
# macro, and a tap for the registers in each tile of the given size, placed
# in the middle of the tile's registers. Macro and register taps hang on a
# feed of their own, which keeps the net itself short. Macros get taps of their own because
# the tree builder puts them on a short tree beside the registers' and their
# views give it no insertion delay to balance the two. Registers are tiled
# because the builder's trees over a tall column of registers left single
# leaves 150 um from their parent. Return the nets that need a tree.
proc clock_split {net name cell tile {gate_root 1}} {
  set loads [dict create gate {} macro {} register {}]
  foreach iterm [clock_loads $net] {
    dict lappend loads [clock_kind $iterm] $iterm
  }
  set trees {}
  set gates [dict get $loads gate]
  if {[llength $gates] && $gate_root} {
    clock_buffer $cell ${name}_gates $net $gates {*}[clock_centre $gates]
  }
  foreach iterm $gates {
    lappend trees [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }

  # Tap each macro beside its clock pins, from a feed in their middle
  set pins [dict get $loads macro]
  if {[llength $pins]} {
    lassign [clock_centre $pins] x y
    set feed [clock_buffer $cell ${name}_macros $net $pins $x $y]
    set macros [dict create]
    foreach iterm $pins {
      dict lappend macros [$iterm getInst] $iterm
    }
    set index 0
    dict for {macro members} $macros {
      set box [[lindex $members 0] getBBox]
      clock_buffer $cell ${name}_macro_[incr index] $feed $members [$box xMin] [$box yMin]
    }
  }

  # Tap the registers tile by tile, from a feed in their middle
  set registers [dict get $loads register]
  if {[llength $registers]} {
    lassign [clock_centre $registers] x y
    set feed [clock_buffer $cell ${name}_registers $net $registers $x $y]
    set tiles [dict create]
    set size [ord::microns_to_dbu $tile]
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend tiles "[expr {$x / $size}] [expr {$y / $size}]" $iterm
    }
    set index 0
    foreach members [dict values $tiles] {
      set tap [clock_buffer $cell ${name}_registers_[incr index] $feed $members {*}[clock_centre $members]]
      if {[llength $members] > 1} {
        lappend trees [$tap getName]
      }
    }
  }
  return $trees
}

# Return the middle of the instances of some pins
proc clock_centre {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Return the plan entries that pad every gate and the tap of a split net
proc clock_split_plan {name target} {
  set block [ord::get_db_block]
  set plan {}
  if {[$block findInst ${name}_gates] ne "NULL"} {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins ${name}_gates/Y]] -filter "direction == input"] {
      set gate [get_cells -of_objects $pin]
      if {![string match ICG* [get_property $gate ref_name]]} continue
      set output [get_pins -of_objects $gate -filter "direction == output"]
      lappend plan [[sta::sta_to_db_inst $gate] getName] clock_gate_[incr ::clock_gate_pads] \
        [list clock_middle $output] $target
    }
  }
  foreach kind {macro registers} {
    for {set index 1} {[$block findInst ${name}_${kind}_$index] ne "NULL"} {incr index} {
      set tap ${name}_${kind}_$index
      lappend plan $tap $tap [list clock_middle [get_pins $tap/Y]] $target
    }
  }
  return $plan
}

# Return the earliest of the middles that a plan measures
proc clock_earliest {plan} {
  tcl::mathfunc::min {*}[lmap {name prefix measure target} $plan {{*}$measure}]
}

# Return the latest of the middles that a plan measures
proc clock_latest {plan} {
  tcl::mathfunc::max {*}[lmap {name prefix measure target} $plan {{*}$measure}]
}

# Return the latest of the middles that a plan measures, moved by an offset
proc clock_latest_offset {plan offset} {
  expr {[clock_latest $plan] + $offset}
}

# Drive the partition's clock gates from one root buffer in their middle,
# so that every gated tree starts one stage from the port. Ungated registers
# and macros get taps and trees of their own, and every tree is padded to
# the latest.
if {[env_var_exists_and_non_empty CLOCK_GATE_ROOT]} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]

  # Move each clock gate to the middle of its registers, where its tree starts
  set moved 0
  foreach iterm [clock_loads $clock_net] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers [clock_loads [[$inst findITerm GCLK] getNet]]
    if {[llength $registers]} {
      $inst setLocation {*}[clock_centre $registers]
      incr moved
    }
  }
  if {$moved == 0} {
    utl::error FLW 1106 "clock structure: no clock gate on the clk port's net"
  }
  detailed_placement

  # Drive the port's loads from a root buffer in the middle of the gates,
  # which feeds the macros and the register tiles through taps of their own.
  # The root is the port's only load, so the tree step's own call finds
  # nothing to build.
  set gates [lmap iterm [clock_loads $clock_net] {
    if {[clock_kind $iterm] ne "gate"} continue
    set iterm
  }]
  lassign [clock_centre $gates] x y
  set root [clock_buffer $::env(CLOCK_GATE_ROOT) clock_partition_gates $clock_net [clock_loads $clock_net] $x $y]
  set trees [clock_split $root clock_partition $::env(CLOCK_GATE_ROOT) 60.0 0]
  utl::info FLW 1107 "clock structure: $moved clock gates moved to their registers, [llength $trees] trees"

  # Build the trees and pad each one's latest register to the latest of all,
  # which leaves the partition's insertion where the slowest tree puts it
  clock_tap_trees $trees
  set ::clock_gate_pads 0
  set measures {}
  foreach {name prefix measure target} [clock_split_plan clock_partition {}] {
    lappend measures $name $prefix [list clock_last [lindex $measure 1]] {}
  }
  # Aim a tree named in CLOCK_TREE_OFFSETS (gate or tap instance, then ps)
  # that far from the latest of all. A tree whose registers are spread wide
  # arrives later once routed than the placement estimate shows, and an
  # offset makes up for that where the pads would otherwise overshoot.
  set offsets [expr {[env_var_exists_and_non_empty CLOCK_TREE_OFFSETS] ? $::env(CLOCK_TREE_OFFSETS) : {}}]
  set plan {}
  foreach {name prefix measure target} $measures {
    set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0}]
    lappend plan $name $prefix $measure [list clock_latest_offset $measures $offset]
    if {$offset != 0} {
      utl::info FLW 1115 "clock structure: $prefix ($name) aimed $offset ps from the latest of all"
    }
  }
  foreach {prefix now goal count} [clock_balance $plan] {
    utl::info FLW 1108 [format "clock structure: %s latest register at %.1f ps after %d pads, latest of all %.1f ps" \
      $prefix $now $count $goal]
  }
  global_connect
}

# Build the level's own clock structure and the local trees below it
if {[env_var_exists_and_non_empty CLOCK_STRUCTURE_TCL]} {
  source $::env(CLOCK_STRUCTURE_TCL)
}
