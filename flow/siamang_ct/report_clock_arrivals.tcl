# Clock arrival report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Load the database with the functional constraints
read_db $::env(ARRIVAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Time the wires from a routed SPEF, from a global route run again here
# (a database read back has no global routes), or from placement
set parasitics [expr {[info exists ::env(ARRIVAL_PARASITICS)] ? $::env(ARRIVAL_PARASITICS) : "placement"}]
puts "clock arrivals: [file tail $::env(ARRIVAL_ODB)] with $parasitics parasitics"
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  source $::env(FASTROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
}

# Report and print the worst slacks
report_clock_arrivals $::env(ARRIVAL_STAGE) $::env(REPORTS_DIR)/$::env(ARRIVAL_STAGE)_clock_arrivals.rpt
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "clock arrivals: %s, func %s setup %.1f hold %.1f ps" $::env(ARRIVAL_STAGE) $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
