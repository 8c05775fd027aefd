# Partition scan enable drivers

# The enable tree clusters the partition pins with the top's scan flops, so
# a partition pin can hang from a leaf whose branch runs to the far side of
# the die. Group 1 has 1.25 ns for that path and the partition's own tree
# (u_shard1 at -208.2 ps on top-grt-12's global routes). Drive each pin from
# a buffer of its own at the pin, fed from the tree's root, because the
# partition view sets no slew limit that a repair would see on the pin.
proc scan_enable_root {block} {
  set iterm [[$block findInst scan_enable_tree_1_0] findITerm A]
  while {1} {
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      utl::error FLW 1141 "scan enable drivers: no driver on [[$iterm getNet] getName]"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$driver getNet]
    }
    set iterm [$inst findITerm A]
  }
}

set enable_root [scan_enable_root $block]
set pin_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set redriven 0
foreach partition {u_shard0 u_shard1 u_shard2 u_shard3} {
  set name "scan_enable_pin_$partition"
  if {[$block findInst $name] ne "NULL"} continue
  set pin [[$block findInst $partition] findITerm scan_enable]
  set buffer [odb::dbInst_create $block $pin_buffer $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $enable_root
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr redriven
}
utl::info FLW 1142 "scan enable drivers: $redriven partition pins driven from [$enable_root getName]"
