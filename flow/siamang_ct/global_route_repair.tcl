# Top repair at global route

# Read one mode's constraints and time it from the global routes
proc load_mode {mode} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc [dict get $::mode_sdc $mode]
  estimate_parasitics -global_routing
  set ::loaded_mode $mode
}

# Log setup and hold of the loaded mode at each corner
proc report_state {step} {
  set line "global_route_repair: $step, $::loaded_mode,"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f hold %.1f," $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  append line [format " failing setup %d hold %d, %d slew and %d capacitance violations, %d instances" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [llength [[ord::get_db_block] getInsts]]]
  puts $line
}

proc report_both {step} {
  foreach mode [lreverse $::modes] {
    load_mode $mode
    report_state $step
  }
}

source [file join [file dirname [info script]] hold_delay_cells.tcl]

# Leave the shift paths from the divided group clocks into functional data
# pins to the functional mode, as the repair after the tree does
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

# Measure both modes
set ::clock_tree_built 1
set ::mode_sdc [dict create func $::env(REPAIR_SDC) shift $::env(REPAIR_SHIFT_SDC)]
set ::modes {func shift}
report_both "before repair"

# Repair slew and capacitance in func before the clock gates are kept,
# because a kept gate takes no buffer in front of its enable and
# repair_design then stops (RSZ-3006)
repair_design -slew_margin 5 -cap_margin 5 -verbose
report_state "after repair_design"

# Keep the clock network, the clock gates and the clock mux. A copy of a
# group gate would get no shift clock.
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
puts "global_route_repair: [llength $kept] clock nets and cells kept"

# Repair setup in func, then the scan paths in shift
repair_timing -setup -setup_margin 5 -skip_gate_cloning -verbose
report_state "after setup repair"
load_mode shift
if {[sta::worst_slack_cmd max] < 0} {
  exclude_functional_pins setup
  repair_timing -setup -setup_margin 5 -skip_gate_cloning -verbose
  report_state "after setup repair"
}

# Repair hold last, in func and then on the scan paths in shift, with the
# delay cells that the platform bars with every *xp* cell. Sizing for setup
# after it took the fast corner back to -16 ps in a trial, and
# repair_timing -hold put in 3 cells for 320 failing endpoints.

# Save the state ahead of the delay cells, then let the global router
# track the nets that they split. In top-grt-03 the first round of delay
# cells took func setup at SS from +5.6 to -204.5 ps on these parasitics,
# with or without the incremental route open, and the next repair stopped
# with EST-0104 (inconsistent parasitics state). On placement parasitics
# a round of delay cells from the saved state cost no setup.
write_db $::env(RESULTS_DIR)/5_1_grt_before_hold.odb
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
global_route -start_incremental
load_mode func
repair_hold_by_delay_cells HB2xp67_ASAP7_75t_L 3 5 60 hold_delay_grt
load_mode shift
exclude_functional_pins hold
repair_hold_by_delay_cells HB2xp67_ASAP7_75t_L 3 5 60 hold_delay_grt
set_dont_use $delay_cells

# Release the clock network
foreach object $kept {
  $object setDoNotTouch 0
}

# Legalize the new cells off the partitions and route their nets
proc legalize_and_route {step} {
  clear_channels 1
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$step.rpt
  report_both "after legalization, $step"
}
source $::env(CLEAR_CHANNELS_TCL)
legalize_and_route first_repair

# Repair again by sizing and delay cells alone, because legalization and
# the new routes took a trial from -19.7 to -38.3 ps of func setup and from
# +0.1 to -7.1 ps of hold at FF
foreach object $kept {
  $object setDoNotTouch 1
}
load_mode func
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
report_state "after the second setup repair"
unset_dont_use $delay_cells
global_route -start_incremental
repair_hold_by_delay_cells HB2xp67_ASAP7_75t_L 3 5 60 hold_delay_grt
load_mode shift
exclude_functional_pins hold
repair_hold_by_delay_cells HB2xp67_ASAP7_75t_L 3 5 60 hold_delay_grt
set_dont_use $delay_cells
foreach object $kept {
  $object setDoNotTouch 0
}
legalize_and_route second_repair

# Leave the flow's constraints for the later stages
dict set ::mode_sdc flow $::env(FLOW_SDC)
load_mode flow
