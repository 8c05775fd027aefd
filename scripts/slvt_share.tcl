#!/bin/sh
# SLVT share of the tile
# The shell runs the next line and Tcl skips it \
exec env MEASURE_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

set usage "usage: slvt_share.tcl -top TOP.odb -shard SHARD.odb \[-limit PERCENT\]"
set failures {}

proc verdict {passed item detail} {
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    lappend ::failures $item
    puts "FAIL $item: $detail"
  }
}

# Count one database's cells by kind, and the SLVT ones among them
proc count_cells {path} {
  if {![file readable $path]} {
    error "missing database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set counts [dict create cells 0 slvt 0 fill 0 tap 0 decap 0 other_slvt 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    set slvt [string match *_SL $name]
    if {[string match DECAP* $name]} {
      set kind decap
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      set kind tap
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set kind fill
    } else {
      set kind cells
    }
    dict incr counts $kind
    if {$kind eq "cells"} {
      dict incr counts slvt $slvt
    } else {
      dict incr counts other_slvt $slvt
    }
  }
  return $counts
}

proc share {slvt cells} {
  return [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
}

proc main {options} {
  set limit [dict get $options limit]
  set tile_cells 0
  set tile_slvt 0
  puts [format "%-10s %-60s %8s %7s %7s %6s %6s %6s" level database cells SLVT share fill tap decap]
  foreach {level weight} {top 1 shard 4} {
    set path [dict get $options $level]
    set counts [count_cells $path]
    dict with counts {}
    set percent [share $slvt $cells]
    puts [format "%-10s %-60s %8d %7d %6.1f%% %6d %6d %6d" $level $path $cells $slvt $percent $fill $tap $decap]
    if {$other_slvt} {
      puts "  $level: $other_slvt SLVT fill, tap or decap cells, not counted"
    }
    verdict [expr {$cells > 0 && $percent <= $limit}] slvt_$level [format "%.1f%% of %d cells, limit %.0f%%" $percent $cells $limit]
    incr tile_cells [expr {$weight * $cells}]
    incr tile_slvt [expr {$weight * $slvt}]
  }

  # Count the tile as the top and four shards
  set percent [share $tile_slvt $tile_cells]
  puts [format "RESULT SLVT tile %.1f%% (%d of %d cells, top and 4 x shard)" $percent $tile_slvt $tile_cells]
  verdict [expr {$tile_cells > 0 && $percent <= $limit}] slvt_tile [format "%.1f%% of %d cells, limit %.0f%%" $percent $tile_cells $limit]
}

set arguments [expr {[info exists ::env(MEASURE_ARGS)] ? $::env(MEASURE_ARGS) : ""}]
set options [dict create limit 25.0]
if {[llength $arguments] % 2} {
  puts "FAIL arguments: $usage"
  puts "slvt_share FAIL"
  exit 1
}
foreach {key value} $arguments {
  dict set options [string trimleft $key -] $value
}
if {![dict exists $options top] || ![dict exists $options shard]} {
  puts "FAIL arguments: $usage"
  puts "slvt_share FAIL"
  exit 1
}
puts "slvt_share: standard cells only; fill, tap and decap are counted apart"
if {[catch {main $options} message]} {
  puts "FAIL slvt_share: $message"
  lappend failures slvt_share
}
puts "slvt_share [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
