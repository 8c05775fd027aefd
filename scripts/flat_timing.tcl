#!/bin/sh
# Flat tile timing
# The shell runs the next line and Tcl skips it \
exec env MEASURE_ARGS="$*" sta -no_init -no_splash -threads 4 -exit "$0"

set usage "usage: flat_timing.tcl -mode func|shift -corner slow|fast -top_netlist V -shard_netlist V -top_spef SPEF|none -shard_spef SPEF|none \[-sdc SDC\[,SDC\]\] \[-gate_libs DIR\] \[-work DIR\]"
set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc verdict {passed item detail} {
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    lappend ::failures $item
    puts "FAIL $item: $detail"
  }
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Print the worst endpoints
proc worst_paths {side count} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ranked {}
  foreach end $ends {
    lappend ranked [list [get_property $end slack] $end]
  }
  puts [format "  %9s  %-12s %-12s %s" "slack ps" launch capture "startpoint -> endpoint"]
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    set end [lindex $item 1]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts [format "  %9.1f  %-12s %-12s %s -> %s" [lindex $item 0] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

proc measure {options} {
  global root
  source $root/scripts/flat_session.tcl
  set mode [dict get $options mode]
  set corner [dict get $options corner]
  verdict $parasitics_read parasitics [expr {$parasitics_read ? "read for the top and all four partitions" : "none read, so these figures leave out every wire"}]

  # Check setup and hold
  sta::find_requireds
  set endpoints [sta::endpoint_count]
  verdict [expr {$endpoints > 0}] endpoints "$endpoints timing endpoints"
  foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    if {$worst > 1.0} {
      verdict 0 ${check}_${mode}_$corner "no constrained path"
      continue
    }
    puts "RESULT $check $mode $corner WNS [ps $worst] ps TNS [ps $total] ps failing $failing"
    worst_paths $side 5
    verdict [expr {$worst >= 0}] ${check}_${mode}_$corner "worst slack [ps $worst] ps, total negative slack [ps $total] ps, $failing endpoints failing"
  }
}

# Parse the options
set arguments [expr {[info exists ::env(MEASURE_ARGS)] ? $::env(MEASURE_ARGS) : ""}]
set options [dict create gate_libs $root/build/siamang_ct/inputs/lib work $root/build/measure]
if {[llength $arguments] % 2} {
  puts "FAIL arguments: $usage"
  puts "flat_timing FAIL"
  exit 1
}
foreach {key value} $arguments {
  dict set options [string trimleft $key -] $value
}
set missing {}
foreach key {mode corner top_netlist shard_netlist top_spef shard_spef} {
  if {![dict exists $options $key]} {
    lappend missing -$key
  }
}
if {[llength $missing] || [dict get $options mode] ni {func shift} || [dict get $options corner] ni {slow fast}} {
  puts "FAIL arguments: missing or wrong [join $missing { }]; $usage"
  puts "flat_timing FAIL"
  exit 1
}
if {![dict exists $options sdc]} {
  dict set options sdc $root/constraints/siamang_ct_[dict get $options mode].sdc
}
file mkdir [dict get $options work]
puts "flat_timing: mode [dict get $options mode], corner [dict get $options corner]"

if {[catch {measure $options} message]} {
  puts "FAIL flat_timing: $message"
  lappend failures flat_timing
}
puts "flat_timing [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
