# Register clock arrivals by tap

# Return the structure tap above a clock sink: a register or macro tap of
# the clock structure, a clock gate below a gate feed, or clock_root
proc clock_arrival_tap {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clock_(column|strip)_\d+_(registers|macro)_\d+$} $name] || $name eq "clock_root"} {
      return $name
    }
    if {[string match ICG* $master] && ![string match u_clock_unit.* $name]} {
      return $name
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return $name
    }
    set net [$input getNet]
  }
  return unknown
}

# Return the column or strip feed above a tap, or the tap itself
proc clock_arrival_feed {tap} {
  set inst [[ord::get_db_block] findInst $tap]
  for {set depth 0} {$depth < 100 && $inst ne "NULL"} {incr depth} {
    if {[regexp {^clock_(column|strip)_\d+$} [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} break
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  return $tap
}

# Report the latency of every register and macro clock pin of clk at each
# corner, midway between early and late as sign-off takes it, with the
# spread of each tap's registers. Summary lines go to the log, the taps and
# macros to the report file.
proc report_clock_arrivals {stage path} {
  set block [ord::get_db_block]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} {
    utl::error FLW 1131 "clock arrivals: no register latency for clk"
  }
  set corners [lsort [dict keys [lindex [dict get $latencies clk] 1]]]

  # Collect each corner's arrivals, by tap
  set all {}
  set taps {}
  dict for {pin times} [dict get $latencies clk] {
    set tap [clock_arrival_tap [sta::sta_to_db_pin $pin]]
    foreach corner $corners {
      set time [expr {[dict get $times $corner] * 1e12}]
      dict lappend all $corner $time
      dict lappend taps $tap $corner $time
    }
  }
  set count [llength [dict get $all [lindex $corners 0]]]
  set handle [open $path w]
  puts $handle "Clock arrivals of clk, $stage, $count registers (ps, midway between early and late)"
  foreach corner $corners {
    set times [dict get $all $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "clock arrivals: %s, %s, %d registers, %.1f to %.1f ps, spread %.1f ps" \
      $stage $corner $count $low $high [expr {$high - $low}]]
    utl::info FLW 1132 $line
    puts $handle $line
  }

  # Each tap's count and range at each corner, latest at the first corner first
  set rows {}
  dict for {tap pairs} $taps {
    set row [list $tap [expr {[llength $pairs] / 2 / [llength $corners]}]]
    foreach corner $corners {
      set times [lmap {name time} $pairs {if {$name ne $corner} continue; set time}]
      lappend row [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
    }
    lappend rows $row
  }
  puts $handle "\n[format %-44s tap] count [join [lmap corner $corners {format {%16s} $corner}] {}]"
  foreach row [lsort -real -decreasing -index 3 $rows] {
    set text [format "%-44s %5d" {*}[lrange $row 0 1]]
    foreach {low high} [lrange $row 2 end] {
      append text [format "  %6.1f..%6.1f" $low $high]
    }
    puts $handle $text
  }

  # Each feed's range, from its taps
  set feeds {}
  foreach row $rows {
    dict lappend feeds [clock_arrival_feed [lindex $row 0]] $row
  }
  dict for {feed members} $feeds {
    set text [format "clock arrivals: %s, %-15s %3d taps %5d registers" $stage $feed [llength $members] \
      [tcl::mathop::+ {*}[lmap row $members {lindex $row 1}]]]
    set index 2
    foreach corner $corners {
      set low [tcl::mathfunc::min {*}[lmap row $members {lindex $row $index}]]
      set high [tcl::mathfunc::max {*}[lmap row $members {lindex $row [expr {$index + 1}]}]]
      append text [format ", %s %.1f to %.1f" $corner $low $high]
      incr index 2
    }
    utl::info FLW 1133 $text
    puts $handle $text
  }

  # Macro clock pins, partitions and register files
  puts $handle "\n[format %-60s {macro clock pin}] [join [lmap corner $corners {format {%8s} $corner}] {}]"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet [$inst getName]/*] {
      set vertex [lindex [$pin vertices] 0]
      if {$vertex eq "" || ![sta::is_clock $pin]} continue
      set times [::clock_arrival::at_vertex $vertex rise]
      if {![dict exists $times clk]} continue
      set text [format "%-60s" [get_full_name $pin]]
      foreach corner $corners {
        append text [format " %8.1f" [expr {[dict get $times clk $corner] * 1e12}]]
      }
      puts $handle $text
      utl::info FLW 1134 "clock arrivals: $stage, macro $text"
    }
  }
  close $handle
}
