# Top scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the internal scan enable on the functional clock gates' test enable
set internal_enable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_unit.* $name]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [lsearch -exact $internal_enable [$net getName]] < 0} {
    lappend internal_enable [$net getName]
  }
}
if {[llength $internal_enable] != 1} {
  utl::error FLW 911 "scan_replace: expected one net on the clock gates' test enable, found [llength $internal_enable]: $internal_enable"
}
set internal_net [$block findNet [lindex $internal_enable 0]]

# Swap the flops for scan flops, every SE on the scan_enable port
source [file join [file dirname [info script]] .. common scan_replace.tcl]

# Move every SE to the internal scan enable, which is registered on group 0 and gated by test_mode
set port_net [[$block findBTerm scan_enable] getNet]
set moved 0
foreach iterm [$port_net getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
    set inst [$iterm getInst]
    $iterm disconnect
    [$inst findITerm SE] connect $internal_net
    incr moved
  }
}
utl::info FLW 912 "scan_replace: $moved scan enables moved to [$internal_net getName]"

# Restore plain flops in the clock unit, which stays outside the chains so
# that the phase counter keeps counting and the scan enable register keeps
# sampling while the chains shift.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![string match u_clock_unit.* $name] || ![regexp {^SDFHx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }

  # Drop the scan input's tie cell when this flop was its only load
  set tie_net [[$inst findITerm SI] getNet]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$plain findITerm $pin] connect $net
    }
  }
  incr restored
}
utl::info FLW 913 "scan_replace: $restored clock unit flops kept without scan"
