#!/bin/sh
# Static IR drop by mode
# The shell runs the next line and Tcl skips it \
exec env IR_DROP_ARGS="$*" openroad -no_init -no_splash -threads 4 -exit "$0"

set usage {usage: ir_drop.tcl -level shard|top -mode shift|func -odb FILE [-sdc FILE] [-out DIR]
       [-sources TOML] [-block_power NAME=MW|NAME=REPORT ...] [-vcd FILE -scope SCOPE]
       [-spef FILE] [-toggle RATE] [-limit_pct PCT] [-liberty FILE,FILE,...]}
set root [file normalize [file join [file dirname [info script]] ..]]

# Read the arguments
array set option {
  -level "" -mode "" -odb "" -sdc "" -out "" -sources "" -vcd "" -scope ""
  -spef "" -toggle "" -limit_pct "" -liberty ""
}
set block_power_arguments {}
foreach {name value} [split [string trim $::env(IR_DROP_ARGS)]] {
  if {$name eq "-block_power" && $value ne ""} {
    lappend block_power_arguments $value
  } elseif {[info exists option($name)] && $value ne ""} {
    set option($name) $value
  } else {
    puts "ir_drop: unknown or incomplete argument '$name'"
    puts $usage
    exit 2
  }
}
if {$option(-level) ni {shard top} || $option(-mode) ni {shift func} || $option(-odb) eq ""} {
  puts $usage
  exit 2
}
set level $option(-level)
set mode $option(-mode)
set verdict_name [string toupper "IR_$mode"]
set design [expr {$level eq "top" ? "siamang_ct" : "shard"}]

# Stop with the verdict line, whatever went wrong
proc fail {message} {
  puts "ir_drop: FAIL, $message"
  puts "$::verdict_name FAIL"
  exit 1
}

# Fill in the defaults of the level and mode
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
if {$option(-sdc) eq ""} {
  set option(-sdc) $root/constraints/${design}_$mode.sdc
}
if {$option(-out) eq ""} {
  set option(-out) $root/build/ir/$level-$mode
}

# Random scan data toggles half the flops a cycle. The functional rate is an
# estimate, and signoff's own workload gives the functional sign-off figure.
if {$option(-toggle) eq ""} {
  set option(-toggle) [expr {$mode eq "shift" ? 0.5 : 0.2}]
}
if {$option(-limit_pct) eq ""} {
  set option(-limit_pct) [expr {$level eq "top" ? 1.6 : 0.8}]
}
if {![string is double -strict $option(-toggle)] || $option(-toggle) <= 0 || $option(-toggle) > 1} {
  fail "-toggle must lie in (0, 1], not '$option(-toggle)'"
}
if {![string is double -strict $option(-limit_pct)] || $option(-limit_pct) <= 0} {
  fail "-limit_pct must be a positive number, not '$option(-limit_pct)'"
}

# Set SRAM power, at full rate in func and deselected in shift
if {$mode eq "func"} {
  array set block_mw {fakeram_256x128 3.0 fakeregfile_128x64 1.0 fakeregfile_64x64 1.0}
} else {
  array set block_mw {fakeram_256x128 0.1 fakeregfile_128x64 0.1 fakeregfile_64x64 0.1}
}

# List the typical corner views as the flow reads them. The shard takes the
# top's clock gate views too, because they are the same cells.
set option(-liberty) [split $option(-liberty) ,]
if {$option(-liberty) eq ""} {
  set lib_dir $platform/lib/NLDM
  foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
      lappend option(-liberty) $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_211120.lib.gz
    }
    lappend option(-liberty) $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
    lappend option(-liberty) $root/build/siamang_ct/inputs/lib/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
  }
  if {$level eq "top"} {
    lappend option(-liberty) $root/build/siamang_ct/inputs/macros/fakeregfile_128x64_typ.lib
    lappend option(-liberty) $root/build/siamang_ct/inputs/macros/fakeregfile_64x64_typ.lib
    lappend option(-liberty) $root/build/shard/results/asap7/shard/clock_eco/shard_typ.lib
  } else {
    lappend option(-liberty) $root/build/shard/inputs/macros/fakeram_256x128_typ.lib
  }
}

# Check every input before the session starts
foreach path [concat $option(-liberty) [list $option(-odb) $option(-sdc) $platform/setRC.tcl]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
foreach name {-sources -vcd -spef} {
  if {$option($name) ne "" && ![file readable $option($name)]} {
    fail "cannot read $option($name)"
  }
}
if {$level eq "top" && $option(-sources) eq ""} {
  fail "the top needs -sources, the bump points from bump_sources.tcl"
}
if {$option(-vcd) ne "" && $option(-scope) eq ""} {
  fail "-vcd needs -scope, the design's instance in the VCD"
}
file mkdir $option(-out)
puts "ir_drop: $level, $mode mode, $option(-odb)"

# Find the corner's supply voltage, which every view must share
set supply ""
foreach path $option(-liberty) {
  set handle [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $handle
  }
  set text [read $handle 20000]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    fail "no nom_voltage in $path"
  }
  if {$supply eq ""} {
    set supply $voltage
  } elseif {abs($voltage - $supply) > 1e-6} {
    fail "$path is at $voltage V, the other views at $supply V"
  }
}
puts "ir_drop: supply $supply V, the typical corner"

# Take partition power as a figure or from its own run's power_mw line
foreach argument $block_power_arguments {
  if {![regexp {^([A-Za-z_0-9]+)=(.+)$} $argument -> master value]} {
    fail "-block_power $argument is not NAME=MW or NAME=REPORT"
  }
  if {[string is double -strict $value]} {
    set block_mw($master) $value
  } elseif {[file readable $value]} {
    set handle [open $value r]
    set text [read $handle]
    close $handle
    if {![regexp -line {^power_mw\s+([0-9.eE+-]+)$} $text -> block_mw($master)]} {
      fail "no power_mw line in $value"
    }
    if {![regexp -line "^$::verdict_name " $text]} {
      fail "$value is not a $mode mode report"
    }
  } else {
    fail "-block_power $argument is neither a number nor a readable report"
  }
  puts "ir_drop: $master at $block_mw($master) mW"
}

# Write the bump points as voltage sources, a 2 um square on the strap each
if {$option(-sources) ne ""} {
  set handle [open $option(-sources) r]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach net_name {VDD VSS} {
    set body ""
    set inside 0
    foreach line $lines {
      if {[regexp "^sources\\.$net_name\\s*=" $line]} {
        set inside 1
      } elseif {$inside && [string match {\]*} $line]} {
        break
      }
      if {$inside} {
        append body $line "\n"
      }
    }
    set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set vsrc_file($net_name) $option(-out)/$net_name.vsrc
    set handle [open $vsrc_file($net_name) w]
    set points 0
    foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body] {
      if {$layer ne "M9"} {
        fail "$net_name point ($x, $y) is on $layer, but PSM feeds only the top layer, M9"
      }
      puts $handle "$x,$y,2.0,$voltage"
      incr points
    }
    close $handle
    if {$points == 0} {
      fail "no points for $net_name in $option(-sources)"
    }
    puts "ir_drop: $net_name fed at $points points from $option(-sources)"
  }
}

# An error in the session is a FAIL too
if {[catch {
  # Read the design
  suppress_message STA 1212
  foreach path $option(-liberty) {
    read_liberty $path
  }
  read_db $option(-odb)
  read_sdc $option(-sdc)
  set block [ord::get_db_block]

  # Free a scan enable that shift holds at 1, because OpenSTA passes no
  # clock edge through a gate whose SE is held at 1. Its activity stays 0.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports -quiet scan_enable]
  }

  # Set the layer resistance. The platform gives M8 and M9 none (PSM-0021),
  # so they take the extraction rules' values.
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {$option(-spef) ne ""} {
    read_spef $option(-spef)
  } else {
    estimate_parasitics -placement
  }

  # Take activity from the VCD, or the toggle rate on every scan flop
  if {$option(-vcd) ne ""} {
    puts "ir_drop: activity from $option(-vcd), scope $option(-scope)"
    read_vcd -scope $option(-scope) $option(-vcd)
  } else {
    # Group the scan flops by the slowest clock that reaches each, which in
    # shift is its group's clock rather than test_clk
    sta::update_generated_clks
    set by_clock [dict create]
    foreach clock_pin [all_registers -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $clock_pin]
      if {![string match SDF* [get_property $cell ref_name]]} continue
      set slowest ""
      foreach clock [get_property $clock_pin clocks] {
        if {$slowest eq "" || [get_property $clock period] > [get_property $slowest period]} {
          set slowest $clock
        }
      }
      if {$slowest eq ""} {
        dict lappend by_clock "" $cell
        continue
      }
      dict lappend by_clock [get_name $slowest] {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    if {[dict exists $by_clock ""]} {
      fail "[llength [dict get $by_clock ""]] scan flops have no clock in $mode mode"
    }

    # Set densities, because this OpenSTA turns -activity into a density
    # with the shortest period of all clocks, whatever -clock names
    set most 0
    dict for {clock_name outputs} $by_clock {
      set period [get_property [get_clocks $clock_name] period]
      set_power_activity -pins $outputs -density [expr {$option(-toggle) / $period}]
      if {[llength $outputs] > $most} {
        set most [llength $outputs]
        set input_period $period
      }
      puts "ir_drop: [llength $outputs] scan flop outputs at $option(-toggle) toggles a cycle of $clock_name ([format %g $period] ps)"
    }
    if {$most == 0} {
      fail "no scan flop is clocked in $mode mode"
    }

    # Toggle data inputs like the flops that drive them, keep held ports still
    set_power_activity -input -density [expr {$option(-toggle) / $input_period}]
    set held [get_ports -quiet {rst_n scan_enable test_mode}]
    if {[llength $held]} {
      set_power_activity -input_ports $held -density 0
    }
    puts "ir_drop: data inputs at $option(-toggle) toggles a cycle of [format %g $input_period] ps,\
      [llength $held] held ports still"
  }

  # Set SRAM and partition power. PSM adds a set instance power to the
  # instance's Liberty power instead of replacing it, so each gets the
  # difference from its Liberty figure.
  set scene [sta::cmd_scene]
  set correction 0.0
  set block_total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists block_mw($master)]} {
      if {[[$inst getMaster] isBlock]} {
        fail "no power for [$inst getName] ($master): give -block_power $master=..."
      }
      continue
    }
    set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    set difference [expr {$block_mw($master) * 1e-3 - $liberty}]
    set_pdnsim_inst_power -inst [$inst getName] -power $difference
    set correction [expr {$correction + $difference}]
    set block_total [expr {$block_total + $block_mw($master) * 1e-3}]
    incr count
  }
  puts "ir_drop: power set on $count macros and partitions"

  # Sum the power
  tee -variable power_report -quiet {report_power -digits 6}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> liberty_total]} {
    fail "no total in the power report"
  }
  set power_mw [expr {($liberty_total + $correction) * 1e3}]
  puts $power_report
  puts [format "ir_drop: total power %.3f mW, cells %.3f mW from Liberty, macros and partitions %.3f mW" \
    $power_mw [expr {$power_mw - $block_total * 1e3}] [expr {$block_total * 1e3}]]

  # Analyze each net
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set failures 0
  set report [open $option(-out)/report.txt w]
  puts $report "# Generated by scripts/ir_drop.tcl: $level, $mode mode, $option(-odb)"
  puts $report [format "power_mw %.4f" $power_mw]
  foreach net_name {VDD VSS} {
    set voltage_file $option(-out)/$net_name.voltage.csv
    file delete -force $voltage_file
    set command [list analyze_power_grid -net $net_name -voltage_file $voltage_file]
    if {[info exists vsrc_file($net_name)]} {
      lappend command -vsrc $vsrc_file($net_name)
    } else {
      puts "ir_drop: $net_name fed at its block pins"
    }
    puts "ir_drop: analyzing $net_name"
    tee -variable grid_report $command
    if {![regexp {Worstcase IR drop:\s*(\S+) V} $grid_report -> reported]} {
      fail "no worst drop for $net_name in the analysis report"
    }

    # Take the worst from the cell pins' voltages, because the report rounds
    # to three digits. A wire node more than 1% worse still counts.
    set worst 0.0
    set pins {}
    if {[file readable $voltage_file]} {
      set handle [open $voltage_file r]
      gets $handle
      while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set pin_voltage [lindex $fields end]
        if {![string is double -strict $pin_voltage]} {
          fail "unreadable line in $voltage_file: $line"
        }
        set pin_drop [expr {$net_name eq "VDD" ? $supply - $pin_voltage : $pin_voltage}]
        set worst [expr {max($worst, $pin_drop)}]
        lappend pins [list $pin_drop [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
      }
      close $handle
    }
    if {[llength $pins] == 0} {
      fail "no node of $net_name was analyzed"
    }
    if {$reported > 1.01 * $worst} {
      puts [format "ir_drop: the worst %s node is off the pins, at %.3f mV" $net_name [expr {$reported * 1e3}]]
      set worst $reported
    }

    # Name the worst cells, which show where the drop comes from
    foreach pin [lrange [lsort -real -decreasing -index 0 $pins] 0 4] {
      lassign $pin pin_drop inst_name x y
      set inst [$block findInst $inst_name]
      set master [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]
      puts [format "ir_drop:   %.3f mV at (%s, %s) um, %s (%s)" [expr {$pin_drop * 1e3}] $x $y $inst_name $master]
    }

    set drop_mv [expr {$worst * 1e3}]
    set drop_pct [expr {100.0 * $worst / $supply}]
    set result [expr {$drop_pct <= $option(-limit_pct) ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failures
    }
    puts [format "ir_drop: %s %s, worst drop %.3f mV = %.3f%% of %.2f V, limit %.2f%%, %d pins" \
      $result $net_name $drop_mv $drop_pct $supply $option(-limit_pct) [llength $pins]]
    puts $report [format "%s drop_mv %.4f drop_pct %.4f limit_pct %.2f pins %d %s" \
      $net_name $drop_mv $drop_pct $option(-limit_pct) [llength $pins] $result]
  }
  set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
  puts $report "$verdict_name $verdict"
  close $report
} message]} {
  fail "the session stopped: $message"
}
puts "ir_drop: wrote $option(-out)/report.txt"
puts "$verdict_name $verdict"
exit [expr {$failures != 0}]
