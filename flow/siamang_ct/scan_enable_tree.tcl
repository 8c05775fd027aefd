# Scan enable buffer tree

# The internal scan enable reaches every scan flop, clock gate and partition
# pin. Repair buffers such a net as a chain (4 ns end to end after placement),
# and in shift it must reach group 1 within one test clock. Build a balanced
# tree instead: cluster the loads by place, one buffer a cluster, and repeat
# on the buffers until the driver has few loads.
set block [ord::get_db_block]
set db [ord::get_db]
set tree_fanout 24
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]

set partition [$block findInst u_shard0]
set enable_net [[$partition findITerm scan_enable] getNet]

# Take the loads off any repeaters already on the net. Leave the partition
# pins on the driver's net, because each partition's own enable tree takes
# about 230 ps of the 1.25 ns that group 1 has, and a leaf of the shared
# tree can sit far from its partition's pin.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc cluster_loads {loads size} {
  set items {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend items [list $iterm [$box xMin] [$box yMin]]
    } else {
      lappend items [list $iterm {*}[$inst getLocation]]
    }
  }
  set parts [expr {([llength $items] + $size - 1) / $size}]
  set columns [expr {int(ceil(sqrt($parts)))}]
  set by_x [lsort -integer -index 1 $items]
  set total [llength $by_x]
  set clusters {}
  for {set column 0} {$column < $columns} {incr column} {
    set column_items [lsort -integer -index 2 \
      [lrange $by_x [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]]
    set column_total [llength $column_items]
    set rows [expr {max(1, ($column_total + $size - 1) / $size)}]
    for {set row 0} {$row < $rows} {incr row} {
      set cluster [lrange $column_items [expr {$row * $column_total / $rows}] [expr {($row + 1) * $column_total / $rows - 1}]]
      if {[llength $cluster] > 0} {
        lappend clusters $cluster
      }
    }
  }
  return $clusters
}

set loads [net_loads $enable_net]
set level 0
set added 0
while {[llength $loads] > $tree_fanout} {
  set master [expr {$level == 0 ? $leaf_master : $branch_master}]
  set next {}
  set index 0
  foreach cluster [cluster_loads $loads $tree_fanout] {
    set sum_x 0
    set sum_y 0
    foreach item $cluster {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set name "scan_enable_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr index
    incr added
  }
  utl::info FLW 985 "scan_enable_tree: level $level, [llength $loads] loads in $index clusters"
  set loads $next
  incr level
}
utl::info FLW 986 "scan_enable_tree: [$enable_net getName], $added buffers in $level levels, [llength $loads] loads on the driver"
global_connect
