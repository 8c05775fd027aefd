# Clock unit placement

# Put the clock mux, the phase counter, the group clock gates and the scan
# enable register beside the clock pins at the southwest corner, so that the
# root clock reaches the mux without repeaters and every group gate starts
# from the same point. Detailed placement legalizes them.
set block [ord::get_db_block]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
set x [expr {max([$pin_box xMin], [$core xMin]) + [ord::microns_to_dbu 2.0]}]
set y [expr {[$core yMin] + [ord::microns_to_dbu 2.0]}]

set moved 0
foreach inst [$block getInsts] {
  if {[string match u_clock_unit.* [$inst getName]] && ![string match u_clock_unit.u_reset_sync.* [$inst getName]]} {
    $inst setLocation $x $y
    incr moved
  }
}
if {$moved == 0} {
  utl::error FLW 981 "clock_unit_placement: no clock unit cells found"
}
utl::info FLW 982 "clock_unit_placement: $moved clock unit cells moved next to the clk pin at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
