#!/bin/sh
# Flat clock tree measurement
# The shell runs the next line and Tcl skips it \
exec env MEASURE_ARGS="$*" sta -no_init -no_splash -threads 4 -exit "$0"

set usage "usage: clock_tree.tcl -mode func|shift -corner slow|fast -top_netlist V -shard_netlist V -top_spef SPEF|none -shard_spef SPEF|none \[-sdc SDC\[,SDC\]\] \[-gate_libs DIR\] \[-work DIR\]"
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

proc measure {options} {
  global root
  source $root/scripts/flat_session.tcl
  set mode [dict get $options mode]
  set corner [dict get $options corner]

  # Set the limits in seconds
  set insertion_limit [dict get {func 595e-12 shift 714e-12} $mode]
  set skew_limit 100e-12
  set expected_clocks [dict get {func {clk} shift {shift_clk0 shift_clk1 shift_clk2 shift_clk3}} $mode]
  verdict $parasitics_read parasitics [expr {$parasitics_read ? "read for the top and all four partitions" : "none read, so these figures leave out every wire"}]

  # Collect register and macro clock pins
  set sinks {}
  set macro_sinks 0
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_clock_gate]} continue
    lappend sinks $pin
    if {[regexp {^fake(ram|regfile)} [get_property $inst ref_name]]} {
      incr macro_sinks
    }
  }
  puts "sinks: [llength $sinks] clock pins, $macro_sinks of them on macros"

  # Measure each sink. Insertion and skew both use the late arrival, with
  # the SDC's derates, less the time of the clock edge.
  sta::find_requireds
  set arrivals [dict create]
  set groups [dict create]
  set tree_pins [dict create]
  set unclocked {}
  set ideal {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set found 0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {(\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
      if {$kind eq "ideal"} {
        lappend ideal $name
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      if {![dict exists $arrivals $clock $name] || $latency > [dict get $arrivals $clock $name]} {
        dict set arrivals $clock $name $latency
      }
      set group root
      foreach step [$path pins] {
        set step_name [get_full_name $step]
        dict set tree_pins $step_name $step
        if {[regexp {g_group\\?\[(\d)\\?\]\.u_gate\.u_icg/GCLK$} $step_name -> number]} {
          set group group$number
        }
      }
      dict set groups $clock $name $group
      set found 1
    }
    $paths finish
    if {!$found} {
      lappend unclocked $name
    }
  }
  verdict [expr {[llength $sinks] > 0 && [llength $unclocked] == 0}] clocked_sinks \
    "[llength $sinks] sinks, [llength $unclocked] without a clock arrival [lrange $unclocked 0 4]"
  verdict [expr {[llength $ideal] == 0}] propagated "[llength $ideal] sinks reached by an ideal clock [lrange $ideal 0 2]"

  # Add the paths to the clock gates, because a generated clock's paths
  # start at its gate and leave out the master's part of the tree
  foreach name [dict keys $tree_pins] {
    if {![regexp {^(.*)/GCLK$} $name -> gate]} continue
    set input [get_pins -quiet $gate/CLK]
    if {$input eq ""} continue
    set paths [[lindex [$input vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      foreach step [[$paths next] pins] {
        dict set tree_pins [get_full_name $step] $step
      }
    }
    $paths finish
  }

  puts "clock network: [dict size $tree_pins] pins on the paths to the sinks"

  # Report insertion delay and skew
  puts [format "%-12s %-8s %7s %10s %10s %8s  %s" clock group sinks "min ps" "max ps" "skew ps" "latest sink"]
  foreach clock $expected_clocks {
    if {![dict exists $arrivals $clock]} {
      verdict 0 insertion_$clock "no sink is reached by $clock"
    }
  }
  foreach clock [lsort [dict keys $arrivals]] {
    set by_group [dict create all [dict get $arrivals $clock]]
    dict for {name latency} [dict get $arrivals $clock] {
      dict set by_group [dict get $groups $clock $name] $name $latency
    }
    foreach group [lsort [dict keys $by_group]] {
      set members [dict get $by_group $group]
      set ranked [lsort -real -stride 2 -index 1 $members]
      set earliest [lindex $ranked 1]
      lassign [lrange $ranked end-1 end] latest_name latest
      puts [format "%-12s %-8s %7d %10s %10s %8s  %s" $clock $group [dict size $members] \
        [ps $earliest] [ps $latest] [ps [expr {$latest - $earliest}]] $latest_name]
      dict set spread $clock $group [list $earliest $latest $latest_name]
    }
    lassign [dict get $spread $clock all] earliest latest latest_name
    set skew_all [expr {$latest - $earliest}]
    puts "RESULT $clock [dict get $options mode] [dict get $options corner] insertion [ps $latest] ps skew [ps $skew_all] ps"
    verdict [expr {$latest <= $insertion_limit}] insertion_$clock \
      "[ps $latest] ps at $latest_name, limit [ps $insertion_limit] ps"
    set worst_group ""
    set worst_skew -1
    dict for {group range} [dict get $spread $clock] {
      set skew [expr {[lindex $range 1] - [lindex $range 0]}]
      if {$skew > $worst_skew} {
        set worst_skew $skew
        set worst_group $group
      }
    }
    verdict [expr {$worst_skew <= $skew_limit}] skew_$clock \
      "[ps $worst_skew] ps in group $worst_group, the largest, limit [ps $skew_limit] ps"
  }

  # Check clock path slew. The limits are read back through write_sdc, which
  # gives every form of set_max_transition -clock_path in one syntax.
  set written [file join [dict get $options work] constraints_${mode}_${corner}_[pid].sdc]
  write_sdc $written
  set limits [dict create]
  set handle [open $written]
  foreach line [split [read $handle] "\n"] {
    if {![string match "set_max_transition*-clock_path*" $line]} continue
    if {![regexp {^set_max_transition -clock_path ([0-9.eE+-]+) \[get_clocks \{([^\}]*)\}\]$} $line -> value names]} {
      close $handle
      error "unparsed line in $written: $line"
    }
    foreach clock $names {
      dict set limits $clock [sta::time_ui_sta $value]
    }
  }
  close $handle
  if {[dict size $limits] == 0} {
    puts "clock slew: the SDC sets no clock path transition limit, so slew is not judged"
  }
  dict for {clock limit} $limits {
    set over {}
    set checked 0
    set worst 0.0
    dict for {name pin} $tree_pins {
      set pin_clocks [get_property $pin clocks]
      if {$clock ni [lmap item $pin_clocks {get_name $item}]} continue
      incr checked
      set slew [sta::time_ui_sta [get_property $pin slew_max]]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        lappend over "$name [ps $slew]"
      }
    }
    verdict [expr {$checked > 0 && [llength $over] == 0}] clock_slew_$clock \
      "$checked clock tree pins, worst [ps $worst] ps, [llength $over] over [ps $limit] ps [lrange $over 0 3]"
  }
}

# Parse the options
set arguments [expr {[info exists ::env(MEASURE_ARGS)] ? $::env(MEASURE_ARGS) : ""}]
set options [dict create gate_libs $root/build/siamang_ct/inputs/lib work $root/build/measure]
if {[llength $arguments] % 2} {
  puts "FAIL arguments: $usage"
  puts "clock_tree FAIL"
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
  puts "clock_tree FAIL"
  exit 1
}
if {![dict exists $options sdc]} {
  dict set options sdc $root/constraints/siamang_ct_[dict get $options mode].sdc
}
file mkdir [dict get $options work]
puts "clock_tree: mode [dict get $options mode], corner [dict get $options corner]"

if {[catch {measure $options} message]} {
  puts "FAIL clock_tree: $message"
  lappend failures clock_tree
}
puts "clock_tree [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
