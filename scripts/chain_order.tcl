#!/usr/bin/env tclsh
# Scan chain hand-off

set root [file dirname [file dirname [file normalize [info script]]]]
set top_file $root/build/siamang_ct/results/asap7/siamang_ct/eco/scan_chains.txt
set shard_file $root/build/shard/results/asap7/shard/clock_eco/scan_chains.txt
set out_dir $root/build/handoff
set groups 4
set chains_per_group 8

proc usage {} {
  puts stderr "usage: scripts/chain_order.tcl \[-top TOP_CHAINS\] \[-shard SHARD_CHAINS\] \[-out DIR\]"
  exit 2
}

proc fail {message} {
  puts stderr "chain_order: FAIL $message"
  exit 1
}

# Show paths under the checkout relative to it
proc shown {path} {
  global root
  set path [file normalize $path]
  set build [file dirname [file normalize $root/build/handoff]]
  foreach {prefix name} [list $build/ build/ $root/ ""] {
    if {[string first $prefix $path] == 0} {
      return $name[string range $path [string length $prefix] end]
    }
  }
  return $path
}

foreach {option value} $argv {
  switch -- $option {
    -top { set top_file $value }
    -shard { set shard_file $value }
    -out { set out_dir $value }
    default { usage }
  }
}
if {[llength $argv] % 2} {
  usage
}

# Remove the previous hand-off, so a failed run leaves none behind
for {set group 0} {$group < $groups} {incr group} {
  file delete -force $out_dir/scan_chains_group$group.txt $out_dir/scan_chains_group$group.txt.partial
}

# Read one level's chain file into a dict of chain number -> header fields and flops
proc read_chains {path level} {
  if {![file readable $path]} {
    fail "$level chain file $path is missing"
  }
  if {$level eq "shard"} {
    set pattern {^chain (\d+) group (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] flops (\d+)$}
    set fields {chain group in out count}
  } else {
    set pattern {^chain (\d+) group (\d+) in scan_in\[(\d+)\] into u_shard(\d+)/scan_in\[(\d+)\] from u_shard(\d+)/scan_out\[(\d+)\] top_flops (\d+) out scan_out\[(\d+)\]$}
    set fields {chain group in shard_in shard_chain_in shard_out shard_chain_out count out}
  }
  set chains [dict create]
  set lists [dict create]
  set current ""
  set number 0
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    incr number
    if {[string index $line 0] eq "#"} {
      continue
    }
    if {$level eq "top" && [regexp {^chain (\d+) .* through u_shard} $line -> old_chain]} {
      fail "chain $old_chain in [shown $path] line $number runs through the top's segment before its partition, which changes the partition's scan input; stitch the top again"
    }
    set values [regexp -inline $pattern $line]
    if {[llength $values]} {
      set header [dict create line $number]
      foreach field $fields value [lrange $values 1 end] {
        dict set header $field [scan $value %d]
      }
      set current [dict get $header chain]
      if {[dict exists $chains $current]} {
        fail "chain $current appears twice in [shown $path] (lines [dict get $chains $current line] and $number)"
      }
      dict set chains $current $header
      dict set lists $current {}
      continue
    }
    if {![regexp {^\S+$} $line] || [string match chain* $line]} {
      fail "[shown $path] line $number cannot be parsed: '$line'"
    }
    if {$current eq ""} {
      fail "[shown $path] line $number lists a flop before the first chain header"
    }
    dict lappend lists $current $line
  }
  close $handle
  dict for {chain flops} $lists {
    dict set chains $chain flops $flops
  }
  if {[dict size $chains] == 0} {
    fail "[shown $path] holds no chains"
  }

  # Compare each header's count with its list
  dict for {chain header} $chains {
    set listed [llength [dict get $header flops]]
    if {$listed != [dict get $header count]} {
      fail "chain $chain in [shown $path] lists $listed flops, its header says [dict get $header count]"
    }
    if {$listed == 0} {
      fail "chain $chain in [shown $path] is empty"
    }
  }

  # Stop on a flop on two chains or twice on one
  set seen [dict create]
  dict for {chain header} $chains {
    foreach flop [dict get $header flops] {
      if {[dict exists $seen $flop]} {
        fail "flop $flop is listed twice in [shown $path] (chains [dict get $seen $flop] and $chain)"
      }
      dict set seen $flop $chain
    }
  }
  return $chains
}

set shard_chains [read_chains $shard_file shard]
set top_chains [read_chains $top_file top]

# Check the partition's chains
for {set index 0} {$index < $chains_per_group} {incr index} {
  if {![dict exists $shard_chains $index]} {
    fail "shard chain $index is missing from [shown $shard_file]"
  }
  set header [dict get $shard_chains $index]
  if {[dict get $header group] != 0 || [dict get $header in] != $index || [dict get $header out] != $index} {
    fail "shard chain $index does not run from scan_in\[$index\] to scan_out\[$index\] in group 0"
  }
}
dict for {index header} $shard_chains {
  if {$index >= $chains_per_group} {
    fail "shard chain $index in [shown $shard_file] is not one of chains 0 to [expr {$chains_per_group - 1}]"
  }
}

# Check the top's chains against the groups
set chain_count [expr {$groups * $chains_per_group}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $top_chains $chain]} {
    fail "chain $chain is missing from [shown $top_file]"
  }
  set header [dict get $top_chains $chain]
  set group [expr {$chain / $chains_per_group}]
  set index [expr {$chain % $chains_per_group}]
  if {[dict get $header in] != $chain || [dict get $header out] != $chain} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  foreach field {group shard_in shard_out} {
    if {[dict get $header $field] != $group} {
      fail "chain $chain crosses groups: it belongs to group $group but its header gives group [dict get $header group] through u_shard[dict get $header shard_in] and u_shard[dict get $header shard_out]"
    }
  }
  if {[dict get $header shard_chain_in] != $index || [dict get $header shard_chain_out] != $index} {
    fail "chain $chain must pass shard chain $index, its header gives u_shard$group/scan_in\[[dict get $header shard_chain_in]\] and scan_out\[[dict get $header shard_chain_out]\]"
  }
}
dict for {chain header} $top_chains {
  if {$chain >= $chain_count} {
    fail "chain $chain in [shown $top_file] is not one of chains 0 to [expr {$chain_count - 1}]"
  }
}

# Merge each group's chains with full names
set hand_off [dict create]
set owner [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set group [expr {$chain / $chains_per_group}]
  set index [expr {$chain % $chains_per_group}]
  set top_flops [dict get $top_chains $chain flops]
  set shard_flops {}
  foreach flop [dict get $shard_chains $index flops] {
    lappend shard_flops u_shard$group/$flop
  }
  foreach flop [concat $shard_flops $top_flops] {
    if {[dict exists $owner $flop]} {
      fail "flop $flop is listed twice in the hand-off (chains [dict get $owner $flop] and $chain)"
    }
    dict set owner $flop $chain
  }
  dict set hand_off $chain [list [llength $shard_flops] [llength $top_flops] [concat $shard_flops $top_flops]]
}

# Check that the chains of each group are equal within 5%
set balance_limit 1.05
for {set group 0} {$group < $groups} {incr group} {
  set lengths {}
  for {set index 0} {$index < $chains_per_group} {incr index} {
    lappend lengths [llength [lindex [dict get $hand_off [expr {$group * $chains_per_group + $index}]] 2]]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > $balance_limit * $shortest} {
    fail "the chains of group $group run from $shortest to $longest flops, more than 5% apart"
  }
}

# Write every group file, then put the whole set in place
file mkdir $out_dir
for {set group 0} {$group < $groups} {incr group} {
  set path $out_dir/scan_chains_group$group.txt
  set handle [open $path.partial w]
  set total 0
  for {set index 0} {$index < $chains_per_group} {incr index} {
    incr total [llength [lindex [dict get $hand_off [expr {$group * $chains_per_group + $index}]] 2]]
  }
  puts $handle "# Scan chains of siamang_ct, shift group $group"
  puts $handle "# Generated by scripts/chain_order.tcl from [shown $top_file] and [shown $shard_file]. Do not edit."
  puts $handle "# Each chain lists its flops in shift order, the flop nearest scan_in first, one full instance name a line."
  puts $handle "# A chain runs from its port through its partition's chain first and then through the top quarter's segment."
  puts $handle "# Names are as OpenROAD reports them, so brackets inside flattened names are escaped with a backslash."
  puts $handle "# Every flop is an SDFH cell with only a QN output and inverts the data once, so the inversions equal the length."
  puts $handle "# Group clock g passes test_clk rising edge g of every 4, so each group shifts at 200 MHz from the 800 MHz test clock."
  puts $handle "# Edge 0 is the third rising edge of test_clk after rst_n is released on a falling edge."
  puts $handle "# scan_enable is sampled on edge 0 of a frame. Groups 1 to 3 change between shift and capture in that frame, group 0 in the next."
  puts $handle "group $group chains $chains_per_group flops $total"
  puts $handle "shift_clock shift_clk$group test_clk_edge $group of 4"
  puts $handle "mode_change groups 1 to 3 change between shift and capture one frame before group 0"
  for {set index 0} {$index < $chains_per_group} {incr index} {
    set chain [expr {$group * $chains_per_group + $index}]
    lassign [dict get $hand_off $chain] shard_count top_count flops
    set length [llength $flops]
    set output [expr {$length % 2 ? "inverted" : "true"}]
    puts $handle "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] length $length inversions $length output $output shard_flops $shard_count top_flops $top_count"
    puts $handle [join $flops \n]
  }
  close $handle
}
for {set group 0} {$group < $groups} {incr group} {
  file rename -force $out_dir/scan_chains_group$group.txt.partial $out_dir/scan_chains_group$group.txt
  set lengths {}
  for {set index 0} {$index < $chains_per_group} {incr index} {
    lappend lengths [llength [lindex [dict get $hand_off [expr {$group * $chains_per_group + $index}]] 2]]
  }
  puts "chain_order: group $group, $chains_per_group chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [shown $out_dir/scan_chains_group$group.txt]"
}
puts "chain_order: PASS [dict size $owner] flops on $chain_count chains"
