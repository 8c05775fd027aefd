# Placed path classes

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the stage with the functional constraints
set stage $::env(STAGE_ODB)
read_db $::env(RESULTS_DIR)/$stage
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set path_count 20
set report_path $::env(REPORTS_DIR)/[file rootname $stage]_paths.rpt
set report [open $report_path w]
proc emit {text} {
  global report
  puts $text
  puts $report $text
}

# Give a pin's position in microns
proc pin_xy {pin} {
  if {[$pin is_top_level_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

emit "Paths of $stage with [file tail $::env(SDC_FILE)] at [sta::cmd_scene], placement parasitics"
emit [format "worst setup slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]

# Count cells and their share of the core outside the macros
set cells 0
set area 0.0
set macro_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
emit [format "cells %d, cell area %.0f um2, %.1f%% of the %.0f um2 of core outside the macros" \
  $cells $area [expr {100.0 * $area / ($core_area - $macro_area)}] [expr {$core_area - $macro_area}]]

# Split each worst path into cell and wire delay and measure its span.
# A path of few levels or mostly wire is a placement or buffering issue; a
# deep path of mostly cell delay is a logic depth issue of the RTL.
emit ""
emit [format "%8s %6s %6s %6s %6s  %-5s  %s" slack levels cell wire span class "startpoint -> endpoint"]
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path slack] $path]
}
if {[llength $paths] == 0} {
  utl::error FLW 961 "report_paths: no setup path found"
}
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]]
foreach entry $paths {
  set path [lindex $entry 1]
  set levels 0
  set cell 0.0
  set wire 0.0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delta [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
        set wire [expr {$wire + $delta}]
      } else {
        set cell [expr {$cell + $delta}]
      }
    }
    set previous $arrival
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set cell_name [get_property [get_cells -of_objects $pin] ref_name]
      if {![regexp {^(SDF|DFF|ICG|fakeram)} $cell_name]} {
        incr levels
      }
    }
  }
  set start_pin [get_property [lindex [get_property $path points] 0] pin]
  set end_pin [get_property [lindex [get_property $path points] end] pin]
  lassign [pin_xy $start_pin] start_x start_y
  lassign [pin_xy $end_pin] end_x end_y
  set span [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  if {$levels <= 4 || $wire >= 0.35 * ($cell + $wire)} {
    set class flow
  } else {
    set class rtl
  }
  emit [format "%8.1f %6d %6.1f %6.1f %6.1f  %-5s  %s -> %s" [get_property $path slack] $levels \
    $cell $wire $span $class \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

emit ""
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_path
puts "Report written to $report_path"
