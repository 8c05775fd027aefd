# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_enable]
if {$enable_port eq "NULL"} {
  utl::error FLW 801 "scan_replace: no scan_enable port on [$block getName]"
}
set enable_net [$enable_port getNet]

# Tie every scan input low until the chains are stitched after placement
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set tie_inst [odb::dbInst_create $block $tie_master scan_input_tie]
set tie_net [odb::dbNet_create $block scan_input_tie_net]
[$tie_inst findITerm $tie_pin] connect $tie_net

# Swap each DFFHQN for the SDFH of equal drive and threshold voltage
set replaced 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 802 "scan_replace: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  # Keep the flop's name and nets
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $tie_net
  incr replaced
}

utl::info FLW 803 "scan_replace: $replaced flops replaced by SDFH"
foreach flop $left {
  utl::warn FLW 804 "scan_replace: flop without a scan twin left as it is: $flop"
}

# Give each scan input its own tie cell near its flop
set tie_lib [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_pin
