# Timing repair on the built tree

# Read one mode's constraints in place of the session's
proc load_mode {mode} {
  sta::clear_sta

  # The port budget helper remembers every port that got a delay with a
  # reference pin and refuses a second one. Those delays went with the
  # cleared constraints, so forget them too.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }

  read_sdc [dict get $::mode_sdc $mode]
  estimate_parasitics -placement
  set ::loaded_mode $mode
}

# Log the worst slack of the loaded mode at each corner and keep it for the next check
proc report_mode {step} {
  set mode $::loaded_mode
  set corners {}
  set slack {}
  foreach corner [get_scenes *] {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    lappend corners [format "%s setup %.1f hold %.1f" $corner $setup $hold]
    dict set slack $corner [list $setup $hold]
  }
  utl::info FLW 961 [format "post_cts: %s, %s: %s ps, failing setup %d hold %d, slew %d, capacitance %d, %d instances" \
    $step $mode [join $corners ", "] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [[ord::get_db_block] getInsts]]]

  # Warn when a repair in the other mode took slack from this one
  if {[dict exists $::last_slack $mode]} {
    dict for {corner values} $slack {
      foreach kind {setup hold} now $values before [dict get $::last_slack $mode $corner] {
        if {$now < 0 && $now < $before - 2.0} {
          utl::warn FLW 962 [format "post_cts: %s, %s %s at %s fell from %.1f to %.1f ps" $step $mode $kind $corner $before $now]
        }
      }
    }
  }
  dict set ::last_slack $mode $slack
}

# Switch to the other mode and check what the last repair did to it
proc check_other_mode {step} {
  foreach mode $::modes {
    if {$mode ne $::loaded_mode} {
      load_mode $mode
      report_mode $step
      return
    }
  }
}

# Run one repair in a mode, then log both modes
proc repair_in_mode {mode step args} {
  if {$::loaded_mode ne $mode} {
    load_mode $mode
  }
  {*}$args
  report_mode "after $step"
  check_other_mode "after $step"
}

# Collect the functional data inputs: scan flop D pins, the enables of the
# functional clock gates and the macro inputs other than scan
proc functional_data_pins {} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"] {
    if {![string match u_clock_unit.* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros {*}[get_cells -quiet -filter "ref_name == [$master getName]" *]
      }
    }
  }
  foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
    if {![string match {scan_*} [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Repair setup or hold in shift on the scan paths alone, and leave the
# functional paths between the divided group clocks to the functional pass.
# Shift times them against its own clocks, 1.25 ns apart or 5 ns, and its
# repairs there took slack from the functional mode on the top's tree.
# Paths from the test clock itself, such as the reset synchronizer's, stay
# in. The exception lives only until the constraints are read again.
proc repair_scan_paths {kind} {
  set pins [functional_data_pins]
  set clocks {}
  foreach clock [all_clocks] {
    if {[$clock is_generated]} {
      lappend clocks $clock
    }
  }
  if {[llength $pins] > 0 && [llength $clocks] > 0} {
    utl::info FLW 964 "post_cts: shift $kind repair leaves paths from [llength $clocks] divided clocks to [llength $pins] functional data pins to the functional pass"
    set_false_path -$kind -from $clocks -to $pins
  }
  if {$kind eq "hold"} {
    repair_timing_helper -hold -max_buffer_percent 40
  } else {
    repair_timing_helper -setup
  }
  load_mode shift
}

# Keep the tree before repair for clock analysis
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1

# Move other cells out of the top's channels and legalize them
if {[env_var_exists_and_non_empty CLEAR_CHANNELS_TCL]} {
  source $::env(CLEAR_CHANNELS_TCL)
  if {[clear_channels 1] > 0} {
    detailed_placement
  }
}

# Repair in functional and scan shift constraints, because neither one
# times the other's paths: the functional mode holds the scan enable and
# test_mode constant, and only the shift mode has the divided group clocks
# and the scan port budgets. The flow sources this file inside a procedure,
# so the names that the procedures above share are global.
set ::mode_sdc [dict create func $::env(REPAIR_SDC)]
set ::modes {func}
if {[env_var_exists_and_non_empty REPAIR_SHIFT_SDC]} {
  dict set ::mode_sdc shift $::env(REPAIR_SHIFT_SDC)
  set ::modes {shift func}
}
set ::last_slack [dict create]

# Measure both modes
foreach mode [lreverse $::modes] {
  load_mode $mode
  report_mode "before repair"
}

# Repair slew and capacitance once, in the shift mode where there is one.
# The scan enable and the group gate enables switch only in shift, and no
# net that switches in the functional mode is constant there. A second
# repair_design after the constraints were swapped stopped with ORD-2018.
# The clock gates stay free here because a dont_touch gate takes no buffer
# in front of its enable, and repair_design then stops (RSZ-3006) on the
# long enable nets that the tree leaves. This repair clones no gate.
set design_mode [lindex $::modes 0]
repair_in_mode $design_mode "$design_mode slew and capacitance repair" repair_design_helper

# Keep the clock gates and the clock mux out of the timing repair. A copy
# of a group gate gets no shift clock, so its registers would shift on
# every test clock edge.
set clock_path_cells [concat [get_cells -quiet -filter "ref_name =~ ICG*" *] \
  [get_cells -quiet {u_clock_unit.u_clock_mux.*}]]
set_dont_touch $clock_path_cells

# Repair setup, functional mode last
foreach mode $::modes {
  if {$mode eq "shift"} {
    repair_in_mode shift "shift setup repair" repair_scan_paths setup
  } else {
    repair_in_mode $mode "$mode setup repair" repair_timing_helper -setup
  }
}

# Repair hold, functional mode first, then the scan paths in shift. Chains
# between gated branches and the wide input registers need more than the
# default cap of a fifth of the instances. The platform bars the HB delay
# cells with every *xp* cell, but they give more delay for their area than
# a BUFx2 at FF, so hold repair may use those that HOLD_DELAY_CELLS names.
# The repair takes the one with the most delay per area (HB4xp67, 40 ps),
# where a partition's scan hops between clock trees need about 12 ps each.
set delay_cell_names {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  set delay_cell_names $::env(HOLD_DELAY_CELLS)
}
set delay_cells [get_lib_cells [lmap name $delay_cell_names {string cat */ $name _ASAP7_75t_*}]]
unset_dont_use $delay_cells
foreach mode [lreverse $::modes] {
  if {$mode eq "shift"} {
    repair_in_mode shift "shift hold repair" repair_scan_paths hold
  } else {
    repair_in_mode $mode "$mode hold repair" repair_timing_helper -hold -max_buffer_percent 40
  }
}
set_dont_use $delay_cells
unset_dont_touch $clock_path_cells

# Give every tie load a tie cell of its own again. The tree moves the group
# clock gates away from the clock unit, and the ties of their test enables
# stay behind on long constant nets that repair_design leaves alone. The
# flow drops the tie settings before this step, so take the cells in use.
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        set lib_cell [lindex [get_lib_cells [$master getName]] 0]
        dict set tie_pins "[get_name [get_property $lib_cell library]]/[$master getName]/[$mterm getName]" 1
      }
    }
  }
}
foreach tie_pin [dict keys $tie_pins] {
  repair_tie_fanout $tie_pin
}

# Report copies of the clock unit's cells, which every level must be without
foreach inst [get_cells -quiet {clone*u_clock_unit.*}] {
  utl::warn FLW 963 "post_cts: [get_full_name $inst] is a copy of a clock unit cell"
}

# Legalize the new cells and connect their supplies
if {[env_var_exists_and_non_empty CLEAR_CHANNELS_TCL]} {
  clear_channels 1
}
detailed_placement
check_placement -verbose
global_connect

# Measure the legal placement in both modes
foreach mode $::modes {
  load_mode $mode
  report_mode "after legalization"
}

# Leave the flow's own constraints for the later stages
set ::mode_sdc [dict create flow $::env(FLOW_SDC)]
load_mode flow
