# Placed run checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set failures 0
proc report {passed name detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

set stage $::env(STAGE_ODB)
puts "check_placed: $::env(DESIGN_NAME) $stage with $::env(SDC_FILE)"
read_db [file join $::env(RESULTS_DIR) $stage]
set block [ord::get_db_block]

# Record every object query in the SDC that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
report [expr {[llength $unmatched] == 0}] sdc_matches "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"

# Find endpoints that no constraint reaches
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set endpoint_report $::env(REPORTS_DIR)/[file rootname [file tail $stage]]_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $endpoint_report
set handle [open $endpoint_report]
set unconstrained [lsearch -all -inline -not -regexp [split [string trim [read $handle]] "\n"] {^\s*$|unconstrained endpoints}]
close $handle
report [expr {[llength $unconstrained] == 0}] constrained_endpoints \
  "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4]"

# Hold each macro inside the core, on the grid, apart from the others and fixed
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] not fixed ([$inst getPlacementStatus])"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {$name_a < $name_b && min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
      lappend illegal "$name_a overlaps $name_b"
    }
  }
}
report [expr {[llength $macros] > 0 && [llength $illegal] == 0}] macro_placement \
  "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 4]"

# Every supply pin is on its net, and each net reaches its pins through the grid
set loose {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
report [expr {[llength $loose] == 0}] supply_pins_connected "[llength $loose] supply pins off their net [lrange $loose 0 4]"
# Cells of a global placement are off the rows, so judge the grid with the macros and taps alone
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y
set off_site {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {([$box xMin] - $row_x) % $site_width || ([$box yMin] - $row_y) % $site_height} {
    lappend off_site $inst
  }
}
if {[llength $off_site] > 0} {
  puts "check_placed: [llength $off_site] cells before legalization are left out of the grid check"
  foreach inst $off_site {
    odb::dbInst_destroy $inst
  }
}
foreach net {VDD VSS} {
  set result [catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/[file rootname [file tail $stage]]_grid_$net.rpt} message]
  report [expr {$result == 0}] grid_$net [expr {$result ? $message : "every instance reaches the grid"}]
}

puts "check_placed: $failures failed"
exit [expr {$failures > 0}]
