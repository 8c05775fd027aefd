# Top threshold swaps after routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set spef $::env(OBJECTS_DIR)/6_1_eco.spef
if {![file exists $spef]} {
  error "eco_swaps: $spef is missing"
}

# Read one mode's constraints and the extracted parasitics at each corner
proc load_mode {mode} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc [expr {$mode eq "func" ? $::env(REPAIR_SDC) : $::env(REPAIR_SHIFT_SDC)}]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
  set ::loaded_mode $mode
}

proc report_state {step} {
  set line "eco_swaps: $step, $::loaded_mode,"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f hold %.1f," $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  append line [format " failing setup %d hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts $line
}

load_mode shift
report_state "routed and extracted"
set shift_hold [sta::worst_slack_cmd min]
load_mode func
report_state "routed and extracted"

# Swap the cells of the failing setup paths to the fastest threshold voltage.
# A swap keeps every pin and the outline, so the routed wires stand and the
# extracted parasitics stay exact. Keep a swap only where setup improves and
# hold stays met.
set swapped {}
for {set round 1} {$round <= 20 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst isDoNotTouch]} continue
      if {[regexp {^(.+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> stem]
          && ![regexp {^(SDF|DFF|ICG|HB)} $stem]} {
        dict set candidates $inst $stem
      }
    }
  }
  set kept 0
  dict for {inst stem} $candidates {
    set master [$inst getMaster]
    set target [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    if {$target eq "NULL"} continue
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    $inst swapMaster $target
    if {[sta::worst_slack_cmd max] < $wns || [sta::total_negative_slack_cmd max] <= $tns
        || [sta::worst_slack_cmd min] < min($hold, 0)} {
      $inst swapMaster $master
    } else {
      incr kept
      dict set swapped [$inst getName] [list $master $target]
    }
  }
  report_state "after threshold swaps, round $round, $kept kept"
  if {$kept == 0} break
}

# Undo the swaps on shift-mode hold paths that fail, since the swaps were
# judged in the functional mode alone
load_mode shift
report_state "after threshold swaps"
for {set round 1} {[sta::worst_slack_cmd min] < min($shift_hold, 0)} {incr round} {
  set undone 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max [expr {min($shift_hold, 0)}]] {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      set name [$inst getName]
      if {[dict exists $swapped $name]} {
        $inst swapMaster [lindex [dict get $swapped $name] 0]
        dict unset swapped $name
        incr undone
      }
    }
  }
  report_state "after $undone swaps undone"
  if {$undone == 0} {
    error "eco_swaps: shift hold fails on paths without a swap"
  }
}
load_mode func
report_state "final"

puts "eco_swaps: [dict size $swapped] threshold swaps"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
