# Top routed ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read one mode's constraints and the routed parasitics at each corner.
# Clearing the timer drops the parasitics with the constraints, and the
# port budget helper must forget the ports that it gave a reference pin.
proc load_mode {mode} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc [dict get $::mode_sdc $mode]
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
  if {[info exists ::net_pins]} {
    estimate_edited_nets
  }
  set ::loaded_mode $mode
}

# Estimate every net whose pins differ from the routed top's. The SPEF
# still holds such a net's routed wire to its old loads, so a net that a
# buffer split would carry the whole routed tree as the load of its first
# part. In top-eco-07 the slew misses read 13 before the first reload after
# repair_design and 156 after it.
proc estimate_edited_nets {} {
  set count 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND}} continue
    set name [$db_net getName]
    set pins [lsort [lmap iterm [$db_net getITerms] {$iterm getName}]]
    if {[dict exists $::net_pins $name] && [dict get $::net_pins $name] eq $pins} continue
    est::estimate_parasitic_net $net
    incr count
  }
  puts "eco: $count edited nets estimated"
}

# Print setup and hold of the loaded mode at each corner
proc report_state {step} {
  set line "eco: $step, $::loaded_mode,"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f hold %.1f," $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  append line [format " failing setup %d hold %d, %d slew and %d capacitance violations" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
}

# Measure both modes, the given one last
proc report_both {step last} {
  foreach mode $::modes {
    if {$mode ne $last} {
      load_mode $mode
      report_state $step
    }
  }
  load_mode $last
  report_state $step
}

# Repair setup in passes until a pass gains nothing. Pin swaps are skipped
# because a swapped pin has no node in the SPEF.
proc repair_setup {args} {
  set slack [sta::worst_slack_cmd max]
  for {set pass 1} {$pass <= 4 && $slack < 0} {incr pass} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap {*}$args -verbose
    set previous $slack
    set slack [sta::worst_slack_cmd max]
    report_state "after setup repair, pass $pass"
    if {$slack - $previous < 0.5e-12} break
  }
}

# Leave the shift paths between the divided group clocks and the functional
# data pins to the functional mode, as the repair after the tree does
proc exclude_functional_pins {kind} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"] {
    if {![string match u_clock_unit.* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set clocks [lmap clock [all_clocks] {
    if {![$clock is_generated]} continue
    set clock
  }]
  if {[llength $pins] && [llength $clocks]} {
    set_false_path -$kind -from $clocks -to $pins
  }
}

# Load the routed top and open it for edits
set source $::env(ECO_SOURCE)
set ::spef $source.spef
read_db $source.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# Keep the clock nets and the cells that drive them, the clock gates and the
# clock mux. A copy of a group gate would get no shift clock.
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
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [string match u_clock_unit.u_clock_mux.* [$inst getName]]} {
    lappend kept $inst
  }
}
set kept [lmap object [lsort -unique $kept] {
  if {[$object isDoNotTouch]} continue
  $object setDoNotTouch 1
  set object
}]
puts "eco: [llength $kept] clock nets and cells kept"

# Record each cell and the pins of each net
set cells {}
set locations {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Measure both modes with the routed parasitics
set ::clock_tree_built 1
set ::mode_sdc [dict create func $::env(REPAIR_SDC) shift $::env(REPAIR_SHIFT_SDC)]
set ::modes {func shift}
report_both "as routed" func

# Stop here when only the routed timing is asked for
if {[env_var_equals ECO_MEASURE_ONLY 1]} {
  exit
}

# Give each row of strips its own repeater chain on the command issue
# unit's broadcast nets, whose old trees crossed the die twice
source [file join [file dirname [info script]] broadcast_trees.tcl]
rebuild_broadcast_trees BUFx12f_ASAP7_75t_L 100
load_mode func
report_state "after the broadcast trees"

# Repair slew and capacitance in the functional mode. With a margin of 15%,
# repair_design stopped with RSZ-3006 on a unit clock gate's enable, whose
# kept gate takes no buffer in front of it.
repair_design -slew_margin 5 -cap_margin 5 -verbose
report_state "after repair_design"

# Repair setup in func, then the scan paths in shift, by sizing alone. With
# buffering allowed, the incremental global route stopped on a new net with
# GRT-0703 (no segment reaches the pin position) in top-route-06.
set sizing_only {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
repair_setup {*}$sizing_only
load_mode shift
report_state "after the functional setup repair"
if {[sta::worst_slack_cmd max] < 0} {
  exclude_functional_pins setup
  repair_setup {*}$sizing_only
}

# Repair hold last, in func and then on the scan paths in shift, with the
# delay cells that the platform bars with every *xp* cell. In top-route-06's
# ECO, repair_timing -hold fixed the slow corner alone, left the fast one at
# -41.4 ps and cost 85 ps of setup at SS.
source [file join [file dirname [info script]] hold_delay_cells.tcl]
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
load_mode func
repair_hold_by_delay_cells HB2xp67_ASAP7_75t_L 3 5 60 hold_delay_eco
load_mode shift
exclude_functional_pins hold
repair_hold_by_delay_cells HB2xp67_ASAP7_75t_L 3 5 60 hold_delay_eco

# Give the endpoints with 35 to 60 ps of setup room the smaller cell. At
# global route 11 endpoints missed hold at FF by up to 3.3 ps with less than
# 60 ps of room (top-grt-02). HB1xp67 adds about 11 ps at FF and 25 ps at SS.
load_mode func
repair_hold_by_delay_cells HB1xp67_ASAP7_75t_L 2 5 35 hold_delay_eco
load_mode shift
exclude_functional_pins hold
repair_hold_by_delay_cells HB1xp67_ASAP7_75t_L 2 5 35 hold_delay_eco
set_dont_use $delay_cells
report_both "after repair" func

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
  } elseif {[regsub {_ASAP7_75t_(R|L|SL)$} [dict get $cells $name] {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
    lappend moved_cells $inst
    incr resized
  } elseif {[dict get $cells $name] ne $master} {
    incr swapped
  }
}
set removed [expr {[dict size $cells] - ([llength [$block getInsts]] - $inserted)}]
puts "eco: $resized cells resized, $swapped threshold swaps, $inserted cells inserted, $removed removed"

# Move new cells off the partitions, then legalize them around the others,
# which stay locked
source $::env(CLEAR_CHANNELS_TCL)
clear_channels 1

# Legalize the cells that the channel clearing moved as well, because it
# sets them off the site grid (12 repeaters in top-route-06)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation] && $inst ni $moved_cells} {
    lappend moved_cells $inst
  }
}

# Move the logic cells on the nets of the routed top's last violations, so
# that the router meets new pin positions there
source [file join [file dirname [info script]] decongest.tcl]
set padded [decongest_patch [read_violations $::env(ECO_DRC_REPORT)] 3.0]
foreach inst $padded {
  if {$inst ni $moved_cells} {
    lappend moved_cells $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
decongest_unpad $padded
check_placement -verbose

# Route the clock structure at double spacing and single width. Its wide
# wires broke the rectangle-only rule of M4 and M5, which the detailed
# router could not repair (177 of the 179 violations left in top-route-06).
set spaced [$block findNonDefaultRule clock_spaced]
if {$spaced eq "NULL"} {
  create_ndr -name clock_spaced -spacing {*2}
  set spaced [$block findNonDefaultRule clock_spaced]
}
set respaced {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_double"} {
    $net setNonDefaultRule $spaced
    lappend respaced $net
  }
}
puts "eco: [llength $respaced] clock structure nets moved to single width"

# Destroy the wires of each net whose pins changed or moved
set dirty {}
foreach net $respaced {
  dict set dirty [$net getName] $net
}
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
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [dict size $dirty] nets destroyed"

# Route the changed nets globally. Without -allow_congestion the
# incremental global route also takes every net through a congested gcell,
# and a net that it reroutes loses its wires. That is the likely cause of
# the full detailed reroute in top-route-06's ECO (29,604 violations at the
# first pass, as many as a new route).
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unrouted 0
set signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $unrouted of $signal signal nets without wires before detailed routing"

# Route the open nets. A pin that a moved cell now blocks stops the router
# with DRT-1231 even on a net that was not edited, so destroy that net's
# wires as well and route again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt > 3 || $pins eq ""} {
    error $message
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: pin $pin not found"
    }
    set net [$iterm getNet]
    puts "eco: no access to $pin, destroying the wires of [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set report [open $::env(REPORTS_DIR)/6_1_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
puts "eco: detailed routing ended with $violations violations after $attempt attempts"

# Fill the rows again and connect the supplies of new cells
filler_placement $::env(FILL_CELLS)
check_placement

# Release every do-not-touch cell while the supplies are connected, since
# global_connect passes over such a cell (ODB-0383). The clock trunk's
# inverters, marked at the tree step, came to the routed top of
# top-route-10 with no supply.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
puts "eco: supplies connected, [llength $untouched] do-not-touch cells released for it"

# Write the stage with the routed constraints before extraction, which drops
# the router's min-area patches from the database
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Extract the routed wires and time both modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::spef $::env(OBJECTS_DIR)/6_1_eco.spef
write_spef $::spef
report_both "routed and extracted" func
