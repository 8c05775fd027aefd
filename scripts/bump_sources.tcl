#!/bin/sh
# Bump feed points
# The shell runs the next line and Tcl skips it \
exec env BUMP_SOURCES_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

set usage "usage: bump_sources.tcl TOP.odb \[-out FILE\] \[-pitch UM\] \[-offset UM\] \[-pad UM\] \[-step UM\] \[-layer LAYER\]"

# Read the arguments
set root [file normalize [file join [file dirname [info script]] ..]]
set arguments [split [string trim $::env(BUMP_SOURCES_ARGS)]]
set database_path [lindex $arguments 0]
array set option [list -out $root/build/ir/bump_sources.toml]
array set option {
  -pitch 50.0
  -offset 25.0
  -pad 16.0
  -step 2.0
  -layer M9
}
foreach {name value} [lrange $arguments 1 end] {
  if {![info exists option($name)] || $value eq ""} {
    puts "bump_sources: FAIL, unknown or incomplete argument '$name'"
    puts $usage
    exit 2
  }
  set option($name) $value
}
if {$database_path eq ""} {
  puts $usage
  exit 2
}
foreach name {-pitch -pad -step} {
  if {![string is double -strict $option($name)] || $option($name) <= 0} {
    puts "bump_sources: FAIL, $name must be a positive number of um"
    exit 2
  }
}
if {![string is double -strict $option(-offset)]} {
  puts "bump_sources: FAIL, -offset must be a number of um"
  exit 2
}
foreach name {-pitch -offset -pad -step} {
  set option($name) [format %g $option($name)]
}

# Remove the last output, so that a failed run leaves none behind
file delete -force $option(-out)

# Read the database
if {![file readable $database_path]} {
  puts "bump_sources: FAIL, cannot read $database_path"
  exit 1
}
set database [odb::dbDatabase_create]
odb::read_db $database $database_path
set block [[$database getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set layer [[$database getTech] findLayer $option(-layer)]
if {$layer eq "NULL"} {
  puts "bump_sources: FAIL, the technology has no layer $option(-layer)"
  exit 1
}
puts "bump_sources: read [$block getName] from $database_path"

# Collect each supply net's wires on the pad layer, in um
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "bump_sources: FAIL, no net $net_name"
    exit 1
  }
  set straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend straps($net_name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  puts "bump_sources: $net_name has [llength $straps($net_name)] wires on $option(-layer)"
}

# Place the bumps whose pads lie wholly on the die
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set half_pad [expr {$option(-pad) / 2.0}]
set bumps {}
for {set i 0} {$die_x0 + $option(-offset) + $i * $option(-pitch) + $half_pad <= $die_x1} {incr i} {
  for {set j 0} {$die_y0 + $option(-offset) + $j * $option(-pitch) + $half_pad <= $die_y1} {incr j} {
    set x [expr {$die_x0 + $option(-offset) + $i * $option(-pitch)}]
    set y [expr {$die_y0 + $option(-offset) + $j * $option(-pitch)}]
    if {$x - $half_pad < $die_x0 || $y - $half_pad < $die_y0} continue
    lappend bumps [list [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}] [format %g $x] [format %g $y]]
  }
}
puts "bump_sources: [llength $bumps] bumps at ($option(-offset) + $option(-pitch)i, $option(-offset) + $option(-pitch)j) um, VDD where i + j is even"
if {[llength $bumps] == 0} {
  puts "bump_sources: FAIL, no bump pad fits on the die"
  exit 1
}

# Spread points along the straps of each bump's own net under its pad
set failures 0
foreach net_name {VDD VSS} {
  set lines($net_name) {}
  set count($net_name) 0
}
foreach bump $bumps {
  lassign $bump net_name x y
  set pad_x0 [expr {$x - $half_pad}]
  set pad_y0 [expr {$y - $half_pad}]
  set pad_x1 [expr {$x + $half_pad}]
  set pad_y1 [expr {$y + $half_pad}]
  set points {}
  foreach strap $straps($net_name) {
    lassign $strap x0 y0 x1 y1
    set x0 [expr {max($x0, $pad_x0)}]
    set y0 [expr {max($y0, $pad_y0)}]
    set x1 [expr {min($x1, $pad_x1)}]
    set y1 [expr {min($y1, $pad_y1)}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    set along_y [expr {$y1 - $y0 >= $x1 - $x0}]
    set length [expr {$along_y ? $y1 - $y0 : $x1 - $x0}]
    set pieces [expr {max(1, int(round($length / $option(-step))))}]
    for {set k 0} {$k < $pieces} {incr k} {
      set along [expr {($k + 0.5) * $length / $pieces}]
      if {$along_y} {
        set point [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $along}]]
      } else {
        set point [list [expr {$x0 + $along}] [expr {($y0 + $y1) / 2.0}]]
      }
      lappend points [format {["%s", %.3f, %.3f]} $option(-layer) {*}$point]
    }
  }
  if {[llength $points] == 0} {
    puts "bump_sources: FAIL, $net_name bump at ($x, $y) um has no $option(-layer) wire of $net_name under its $option(-pad) um pad"
    incr failures
    continue
  }
  lappend lines($net_name) "  [join $points {, }],  # bump ($x, $y)"
  incr count($net_name) [llength $points]
}

if {$failures > 0} {
  puts "bump_sources: FAIL, $failures of [llength $bumps] bumps have no strap of their own net under the pad"
  exit 1
}

# Write the TOML lines for the \[power\] table
file mkdir [file dirname $option(-out)]
set file [open $option(-out) w]
puts $file "# Generated by scripts/bump_sources.tcl from $database_path. Bumps at"
puts $file "# ($option(-offset) + $option(-pitch)i, $option(-offset) + $option(-pitch)j) um from the die origin, VDD where i + j is even and VSS"
puts $file "# where it is odd, with points every $option(-step) um along the $option(-layer) straps under each $option(-pad) um pad."
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \["
  puts $file [join $lines($net_name) "\n"]
  puts $file "\]"
  puts "bump_sources: $net_name, [llength $lines($net_name)] bumps, $count($net_name) points"
}
close $file
puts "bump_sources: wrote $option(-out)"
puts "bump_sources: PASS"
