# Shard routed ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Print setup and hold at each corner, hold also with the scan enable free
proc report_state {step} {
  set line "eco: $step,"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f hold %.1f," $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  read_sdc $::env(SDC_FILE)
  set ::flow_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  read_sdc $::env(REPAIR_SDC)
  append line [format " flow constraints hold %.1f, %d slew and %d capacitance violations" \
    $::flow_hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
}

# Drop the threshold voltage suffix, which changes no pin or outline
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# Load the routed shard and open it for edits
set source $::env(ECO_SOURCE)
read_db $source.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# Keep the clock nets and the cells that drive them
set block [ord::get_db_block]
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend kept $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend kept [$iterm getInst]
    }
  }
}
set kept [lmap object [lsort -unique $kept] {
  if {[$object isDoNotTouch]} continue
  $object setDoNotTouch 1
  set object
}]
puts "eco: [llength $kept] clock nets and drivers kept"

# Record each cell and the pins of each net
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Time with the extracted parasitics at each corner. Estimate them from
# placement first, so that the resizer estimates each net that an edit
# creates, which it would otherwise time with no wire at all.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source.spef
}
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
report_state "as routed"

# Split the clock leaf nets over the clock-pin slew limit here, so that the
# repairs below and the route see them
source [file join [file dirname [info script]] clock_split.tcl]
set clock_split [split_clock_leaves [clock_pins_over typ 60] 10 eco]
foreach object $clock_split {
  $object setDoNotTouch 1
  lappend kept $object
}
if {[llength $clock_split]} {
  report_state "after splitting [expr {[llength $clock_split] / 2}] clock leaves"
}

# Repair slew and capacitance
repair_design -slew_margin 5 -cap_margin 5 -verbose
report_state "after repair_design"

# Size up the drivers of the slew violations left over. With parasitics from
# SPEF, repair_design judges slew from wire load models and misses loads that
# sit behind a resistive wire.
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set drivers {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  dict set drivers [get_full_name $driver] [list [get_cells -of_objects $driver] $net]
}
dict for {driver objects} $drivers {
  lassign $objects inst net
  set master [get_property $inst ref_name]
  if {![regexp {^(.+x)(\d+)(_ASAP7_75t_\w+)$} $master -> stem size vt]} continue
  set larger {}
  foreach cell [get_lib_cells -quiet */${stem}*$vt] {
    set name [get_name $cell]
    if {[regexp "^${stem}(\\d+)$vt\$" $name -> other] && $other > $size} {
      lappend larger [list $other $name]
    }
  }
  foreach candidate [lsort -integer -index 0 $larger] {
    replace_cell $inst [lindex $candidate 1]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -net $net
    if {![string match *VIOLATED* [sta::redirect_string_end]]} break
  }
  puts "eco: $driver sized from $master to [get_property $inst ref_name] for slew"
}
report_state "after sizing for slew"

# Split each net that still breaks the slew limit and has many loads into
# groups of at most 16 loads, halving along the longer side, with a buffer
# at the middle of each group. The walker's compare broadcast (96 loads on a
# BUFx24) reached 384 ps at its far loads with routed wires in
# shard-route-05, where neither repair_design nor sizing could help.
proc load_groups {loads} {
  if {[llength $loads] <= 16} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set split_nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] >= 24} {
    dict set split_nets [get_full_name $net] $loads
  }
}

# Find the nets of 24 loads or more on the failing setup paths
proc failing_path_nets {} {
  set nets {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] >= 24} {
        dict set nets [get_full_name $net] $loads
      }
    }
  }
  return $nets
}

# Split a net into its groups of loads
set split_buffers 0
proc split_net {name loads} {
  set placed {}
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    lappend placed [list $load [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set groups [load_groups $placed]
  foreach group $groups {
    set pins [lmap load $group {lindex $load 0}]
    set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    incr ::split_buffers
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net $name -load_pins $pins -location [list $x $y] \
      -buffer_name eco_split_$::split_buffers -net_name eco_split_net_$::split_buffers
  }
  puts "eco: $name split into [llength $groups] groups of loads"
}

# Split such nets on the failing setup paths too, though within the slew
# limit, and look for them again after each round of splits. Each endpoint
# shows only its worst path, so the second stage of the compare broadcast
# (place6360, 74 loads on a BUFx10) stayed hidden behind the first until
# that was split, and then set the worst slack after routing in
# shard-route-06 (61 ps of wire to its far loads).
set split_nets [dict merge $split_nets [failing_path_nets]]
set done {}
for {set round 1} {$round <= 3 && [dict size $split_nets]} {incr round} {
  dict for {name loads} $split_nets {
    split_net $name $loads
    dict set done $name 1
  }
  report_state "after splitting [dict size $split_nets] nets, round $round"
  set split_nets [dict filter [failing_path_nets] script {name loads} {expr {![dict exists $done $name]}}]
}

# Hold the nets of 16 loads or more or over 40 um, and their cells, out of
# setup repair. A resized cell's nets lose their wires, and the incremental
# route took the compare broadcast's inverter net (_06939_, 27 loads) from
# 17.9 to 29.6 fF after one of its loads was sized up, which set the worst
# path at -71.2 ps in the first run of shard-eco-08 while the repair read
# +10.3 ps. The repair also times a net whose cell it touches on placement
# parasitics, which are optimistic for such a net. Threshold swaps after
# routing keep the wires and reach these cells.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set box [$net getTermBBox]
  if {[llength [$net getITerms]] <= 16 && [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] <= 40.0} continue
  lappend held $net
  foreach iterm [$net getITerms] {
    lappend held [$iterm getInst]
  }
}
set held [lmap object [lsort -unique $held] {
  if {[$object isDoNotTouch]} continue
  $object setDoNotTouch 1
  set object
}]
puts "eco: [llength $held] long nets and their cells held out of setup repair"

# Size cells on the failing setup paths, and allow the other moves only if that
# falls short. Pin swaps are skipped because a swapped pin has no node in the
# SPEF, so its wire would be timed as zero.
set setup_margin 10
set slack [sta::worst_slack_cmd max]
foreach {moves options} {sizing {-skip_buffering -skip_gate_cloning -skip_buffer_removal} all {}} {
  for {set pass 1} {$pass <= 6} {incr pass} {
    if {$moves eq "all" && $slack >= 0} break
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}$options -verbose
    set previous $slack
    set slack [sta::worst_slack_cmd max]
    report_state "after repair_timing with $moves moves, pass $pass"
    if {$slack - $previous < 0.5e-12} break
  }
}
foreach object $held {
  $object setDoNotTouch 0
}

# Buffer a flop output that feeds an edited cell over a wide span, where the
# net breaks the slew or capacitance limit or lies within the setup margin.
# The scan flops have one size, and such a net, rerouted around the new
# cells, came to 32 fF and 546 ps in place of 15 fF (carry register bit 52
# in shard-route-06). Skip a net with a load near its hold limit, because
# the buffer's stronger drive makes the far loads earlier. Buffered after
# hold repair in shard-route-07, one such net took FF hold from +5.4 to
# -14.3 ps. Hold is read with the scan enable free, so that scan hops count.
read_sdc $::env(SDC_FILE)
set flop_buffers 0
set flop_hold_margin 25e-12
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} continue
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] <= 40.0} continue
    set sta_net [get_nets [$net getName]]
    set loads [get_pins -of_objects $sta_net -filter "direction == input"]
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -net $sta_net
    set electrical [string match *VIOLATED* [sta::redirect_string_end]]
    set setup [sta::time_ui_sta [get_property $driver_pin slack_max]]
    if {!$electrical && $setup >= $setup_margin * 1e-12} continue
    set hold [sta::time_ui_sta [tcl::mathfunc::min {*}[lmap load $loads {get_property $load slack_min}]]]
    if {$hold < $flop_hold_margin} {
      puts [format "eco: %s left unbuffered, a load has %.1f ps of hold" [$net getName] [expr {$hold * 1e12}]]
      continue
    }
    lassign [$driver getAvgXY] found x y
    incr flop_buffers
    if {[catch {insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [$net getName] -load_pins $loads \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_flop_$flop_buffers -net_name eco_flop_net_$flop_buffers} message]} {
      puts "eco: [$net getName] left unbuffered: $message"
      incr flop_buffers -1
    }
  }
}
read_sdc $::env(REPAIR_SDC)
report_state "after buffering $flop_buffers flop outputs"

# Repair hold only if an edit broke it, with the scan enable free for the
# shift paths. Use the tree stage's delay cells, which give more delay than a
# BUFx2 for the same area.
if {$::flow_hold < 0} {
  read_sdc $::env(SDC_FILE)
  set delay_cells {}
  if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    set delay_cells [get_lib_cells -quiet [lmap name $::env(HOLD_DELAY_CELLS) {string cat */ $name _ASAP7_75t_*}]]
  }
  if {[llength $delay_cells]} {
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin 5 -verbose
  if {[llength $delay_cells]} {
    set_dont_use $delay_cells
  }
  read_sdc $::env(REPAIR_SDC)
  report_state "after hold repair"
}

# Release the clock network
foreach object $kept {
  $object setDoNotTouch 0
}

# Sort the cells into new, resized and threshold swaps
set moved_cells {}
set resized 0
set inserted 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells $name]} {
    lappend moved_cells $inst
    incr inserted
  } elseif {[footprint [dict get $cells $name]] ne [footprint $master]} {
    lappend moved_cells $inst
    incr resized
  } elseif {[dict get $cells $name] ne $master} {
    incr swapped
  }
}
set removed [expr {[dict size $cells] - ([llength [$block getInsts]] - $inserted)}]
puts "eco: $resized cells resized, $swapped threshold swaps, $inserted cells inserted, $removed removed"

# Legalize the new and resized cells around the others, which stay locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Keep a site free on each side of the moved cells. Abutting a locked flop,
# they took the access to its scan enable pin twice (DRT-1231 in
# shard-eco-02 and shard-route-04).
set moved_sta [lmap inst $moved_cells {get_cells [$inst getName]}]
set_placement_padding -instances $moved_sta -left 1 -right 1
detailed_placement
set_placement_padding -instances $moved_sta -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of each net whose pins changed or moved
set dirty {}
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
    dict set dirty $name $net
  }
}

# Route the scan enable nets afresh as well. A scan flop's SE pin is a 1 um
# M2 strap, and a kept wire that meets it across the edge of a router
# worker, with every access point on the other side, stops the incremental
# route with DRT-1231. It stopped on such a pin of a flop that no edit came
# near in shard-eco-02, shard-route-04 and shard-route-07 (nearest changed
# cell 10.7 um away).
set scan_enable_nets 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {![dict exists $dirty [$net getName]]} {
    dict set dirty [$net getName] $net
    incr scan_enable_nets
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [dict size $dirty] nets destroyed, $scan_enable_nets of them scan enable nets"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the open nets. A pin that the router cannot reach from a kept wire
# still stops it with DRT-1231, so destroy that net's wires as well and route
# again. Note that the retry, in the same session, counts the stopped pass's
# violations too: shard-route-07's retry and full reroute both ended at
# exactly its 1,228, and sign-off's routing check found none.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]
set routed 0
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    set routed 1
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$pins eq ""} {
    error $message
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: pin $pin not found"
    }
    set net [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    set nearest ""
    foreach inst $moved_cells {
      set other [$inst getBBox]
      set gap [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))
                     + max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap [$inst getName]]
      }
    }
    if {$nearest ne ""} {
      puts [format "eco: nearest moved cell to %s is %s, %.2f um away" $pin [lindex $nearest 1] \
        [ord::dbu_to_microns [lindex $nearest 0]]]
    }
    puts "eco: no access to $pin, destroying the wires of [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
proc drc_count {} {
  set report [open $::env(REPORTS_DIR)/6_1_eco_drc.rpt]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}
if {$routed} {
  set violations [drc_count]
  puts "eco: detailed routing ended with $violations violations after $attempt attempts"
} else {
  set violations -1
  puts "eco: detailed routing of the changed nets stopped three times on blocked pins"
}

# Route every signal net again along its guides if the changed nets alone
# did not route clean. After a retry that destroyed a blocked pin's scan
# enable net, 662 violations were left (shard-eco-02).
if {$violations != 0} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "eco: wires of $rerouted nets destroyed, every signal net is routed again"
  detailed_route {*}$route_args
  set violations [drc_count]
  puts "eco: detailed routing of every net ended with $violations violations"
}

# Fill the rows again and connect the supplies of new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the routed stage before extraction, which drops the router's
# min-area patches from the database (7,648 M2 and 612 M3 min-area misses in
# sign-off's routing check of shard-route-05's first ECO). The threshold
# swaps below go into it afterwards from eco_swaps.tsv.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Extract the routed wires and time them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/6_1_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_state "routed and extracted"

# Swap the cells of the failing setup paths to the fastest threshold voltage.
# A swap keeps every pin and the outline, so the extracted wires stay exact.
# Keep a swap only where setup improves and hold stays met.
set swaps 0
set swap_list {}
for {set round 1} {$round <= 20 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[regexp {^(.+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> stem]
          && ![regexp {^(SDF|DFF|ICG)} $stem]} {
        dict set candidates $inst $stem
      }
    }
  }
  set kept_swaps 0
  dict for {inst stem} $candidates {
    set master [$inst getMaster]
    set target [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    set usable [expr {$target ne "NULL"}]
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern ${stem}_ASAP7_75t_SL]} {
        set usable 0
      }
    }
    if {!$usable} continue
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    $inst swapMaster $target
    if {[sta::worst_slack_cmd max] < $wns || [sta::total_negative_slack_cmd max] <= $tns
        || [sta::worst_slack_cmd min] < min($hold, 0)} {
      $inst swapMaster $master
    } else {
      incr kept_swaps
      dict set swap_list [$inst getName] [$target getName]
    }
  }
  incr swaps $kept_swaps
  report_state "after threshold swaps, round $round"
  if {$kept_swaps == 0} break
}
puts "eco: $swaps threshold swaps after routing"

# Record the swaps for flow/shard/apply_swaps.tcl
set out [open $::env(RESULTS_DIR)/eco_swaps.tsv w]
dict for {name master} $swap_list {
  puts $out "$name\t$master"
}
close $out
