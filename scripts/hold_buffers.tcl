#!/bin/sh
# Hold buffer area of each level
# The shell runs the next line and Tcl skips it \
exec env MEASURE_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

set usage "usage: hold_buffers.tcl -top TOP.odb -shard SHARD.odb \[-limit PERCENT\]"
set failures {}

proc verdict {passed item detail} {
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    lappend ::failures $item
    puts "FAIL $item: $detail"
  }
}

# Sum the standard-cell area and the part of it in hold buffers
proc hold_area {path} {
  if {![file readable $path]} {
    error "missing database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set buffers 0
  set buffer_area 0.0
  set masters [dict create]
  set odd {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match DECAP* $name] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    incr cells
    set cell_area [expr {$cell_area + $area}]

    # Match the names of every hold step: hold<N> from repair_timing -hold,
    # hold_delay_<step>_<N> from the top's delay cell rounds
    if {[regexp {(^|/)hold(\d+|_delay_[a-z]+_\d+)$} [$inst getName]]} {
      incr buffers
      set buffer_area [expr {$buffer_area + $area}]
      dict incr masters $name
      if {![regexp {^(BUF|HB)} $name]} {
        lappend odd "[$inst getName] ($name)"
      }
    }
  }
  return [list $cells $cell_area $buffers $buffer_area $masters $odd]
}

proc main {options} {
  set limit [dict get $options limit]
  puts [format "%-6s %-60s %8s %10s %8s %10s %7s" level database cells "area um2" buffers "area um2" share]
  foreach level {top shard} {
    set path [dict get $options $level]
    lassign [hold_area $path] cells cell_area buffers buffer_area masters odd
    set percent [expr {$cell_area > 0 ? 100.0 * $buffer_area / $cell_area : 0.0}]
    puts [format "%-6s %-60s %8d %10.1f %8d %10.1f %6.2f%%" $level $path $cells $cell_area $buffers $buffer_area $percent]
    if {$buffers} {
      puts "  $level hold buffer masters: [lsort -stride 2 -index 0 $masters]"
    }
    if {[llength $odd]} {
      puts "  $level: [llength $odd] hold-named cells are no buffer: [lrange $odd 0 3]"
    }
    puts [format "RESULT hold buffers %s %.2f%% (%d cells, %.1f of %.1f um2)" $level $percent $buffers $buffer_area $cell_area]
    verdict [expr {$cells > 0 && $percent < $limit}] hold_buffers_$level \
      [format "%.2f%% of the standard-cell area, limit under %.0f%%" $percent $limit]
  }
}

set arguments [expr {[info exists ::env(MEASURE_ARGS)] ? $::env(MEASURE_ARGS) : ""}]
set options [dict create limit 10.0]
if {[llength $arguments] % 2} {
  puts "FAIL arguments: $usage"
  puts "hold_buffers FAIL"
  exit 1
}
foreach {key value} $arguments {
  dict set options [string trimleft $key -] $value
}
if {![dict exists $options top] || ![dict exists $options shard]} {
  puts "FAIL arguments: $usage"
  puts "hold_buffers FAIL"
  exit 1
}
puts "hold_buffers: standard-cell area without fill, tap and decap; hold buffers are the cells named hold<N> or hold_delay_<step>_<N>"
if {[catch {main $options} message]} {
  puts "FAIL hold_buffers: $message"
  lappend failures hold_buffers
}
puts "hold_buffers [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
