# Flat tile session in sta

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner_tag [dict get {slow SS fast FF} [dict get $options corner]]
set partitions {u_shard0 u_shard1 u_shard2 u_shard3}
set work [dict get $options work]

# Check the inputs
foreach key {top_netlist shard_netlist} {
  if {![file readable [dict get $options $key]]} {
    error "missing $key [dict get $options $key]"
  }
}
set sdc_files [split [dict get $options sdc] ,]
foreach path $sdc_files {
  if {![file readable $path]} {
    error "missing SDC $path"
  }
}
foreach key {top_spef shard_spef} {
  set path [dict get $options $key]
  if {$path ne "none" && ![file readable $path]} {
    error "missing $key $path"
  }
}

# Read one corner's cells. The sequential views come from the top's
# run-time copies, because a stock clock gate held open passes no edge.
set liberty_files {}
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
  }
  lappend liberty_files [dict get $options gate_libs]/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  lappend liberty_files $platform/lib/NLDM/$macro.lib
}
foreach path $liberty_files {
  if {![file readable $path]} {
    error "missing Liberty file $path"
  }
  read_liberty $path
}
puts "read [llength $liberty_files] Liberty files at the [dict get $options corner] corner ($corner_tag), macros by their typical view"

# Link both netlists
read_verilog [dict get $options shard_netlist]
read_verilog [dict get $options top_netlist]
link_design siamang_ct
puts "linked siamang_ct from [dict get $options top_netlist] and [dict get $options shard_netlist]"

# Count each copy's cells, because sta keeps an unresolved copy as a black box with only a warning
foreach copy $partitions {
  set instance [get_cells -quiet $copy]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    error "$copy is not linked to the shard netlist"
  }
  puts "$copy: [llength [get_cells $copy/*]] cells from the shard netlist"
}
puts "tile: [sta::network_leaf_instance_count] leaf cells"

# Read the parasitics
set parasitics_read [expr {[dict get $options top_spef] ne "none" && [dict get $options shard_spef] ne "none"}]
proc read_parasitics {options partitions} {
  if {[dict get $options top_spef] ne "none"} {
    read_spef [dict get $options top_spef]
  }
  if {[dict get $options shard_spef] ne "none"} {
    foreach copy $partitions {
      read_spef -path $copy [dict get $options shard_spef]
    }
  }
}
read_parasitics $options $partitions
if {$parasitics_read} {
  puts "parasitics: [dict get $options top_spef] at the top, [dict get $options shard_spef] in each of [join $partitions {, }]"
} else {
  puts "WITHOUT PARASITICS: top SPEF [dict get $options top_spef], shard SPEF [dict get $options shard_spef]; nets without a SPEF carry only their pin loads"
}

# Write each ? as * in run-time copies of the SDC, because sta keeps the
# escape of a bracketed Verilog name and ? never matches the [ of
# g_group[0]. With four groups, * still matches one pin.
set session_sdc {}
foreach path $sdc_files {
  set handle [open $path]
  set sdc_text [read $handle]
  close $handle
  set wildcards [regsub -all {([^\s{}])\?(?=[^\s])} $sdc_text {\1*} sdc_text]
  set copy [file join $work [file rootname [file tail $path]]_sta_[pid].sdc]
  set handle [open $copy w]
  puts -nonewline $handle $sdc_text
  close $handle
  lappend session_sdc $copy
  if {$wildcards} {
    puts "constraints: $wildcards ? wildcards of $path written as * in $copy"
  }
}

# Read the constraints. Port budgets then count from the propagated mean
# arrival, as they do once the tree is built.
set ::clock_tree_built 1
foreach path $session_sdc {
  read_sdc $path
}
set_propagated_clock [all_clocks]
puts "constraints: [join $sdc_files {, }], mode [dict get $options mode], clocks [lsort [lmap clock [all_clocks] {get_name $clock}]] propagated"

# Read the SPEF again, because a set_load after read_spef is timed wrongly until then
read_parasitics $options $partitions

# Check the annotation. Drivers without loads (unused inputs and macro
# outputs) have no SPEF net and are allowed.
if {$parasitics_read} {
  set annotation_report [file join $work annotation_[pid].txt]
  report_parasitic_annotation -report_unannotated > $annotation_report
  set handle [open $annotation_report]
  set lines [split [string trimright [read $handle]] "\n"]
  close $handle
  set section ""
  set loaded {}
  set partial 0
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section whole
      set unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      set partial $count
    } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]] > 0} {
        lappend loaded $name
      }
    } elseif {$section eq "partial" && [regexp {^  ?\S+$} $line]} {
      continue
    } else {
      error "unparsed line in $annotation_report: $line"
    }
  }
  if {![info exists unannotated]} {
    error "no annotation count in $annotation_report"
  }
  puts "parasitics: $unannotated drivers without a SPEF net ([llength $loaded] of them with loads), $partial partially annotated"
  if {[llength $loaded] || $partial} {
    error "parasitics do not cover the tile: [llength $loaded] loaded drivers unannotated [lrange $loaded 0 3], $partial partially annotated"
  }
}

# Count clock buffers and inverters
set clock_cells 0
foreach inst [get_cells -hierarchical -filter "is_buffer == 1 || is_inverter == 1" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      incr clock_cells
    }
  }
}
puts "clock network: $clock_cells buffers and inverters"
if {$clock_cells == 0} {
  puts "NO CLOCK TREE: the clock nets are unbuffered, as in a placed database, so clock arrivals are not those of a tree"
}
