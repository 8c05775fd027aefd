# Fresh global route of the repaired top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt_incremental.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
source [file join [file dirname [info script]] slew_nets.tcl]
source [file join [file dirname [info script]] grt_layers.tcl]
set ::clock_tree_built 1
set mode_sdc [dict create func $::env(REPAIR_SDC) shift $::env(REPAIR_SHIFT_SDC)]

proc load_mode {mode} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc [dict get $::mode_sdc $mode]
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

proc report_mode {step mode} {
  load_mode $mode
  set line "reroute: $step, $mode,"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f hold %.1f," $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  append line [format " failing setup %d hold %d, %d slew and %d capacitance violations" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  set slow [lindex $::env(CORNERS) 0]
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]
}

# Time the guides of the repair's incremental routes
set incremental [expr {min([report_mode "incremental routes" shift], \
  [report_mode "incremental routes" func])}]

# Route every net again, on a database read back. The repair's
# incremental routes keep each repaired net on the layers of its first
# route, and a full route inside the repair's own session, after those
# routes, read -392.5 ps of func setup at SS (top-grt-06). The critical
# nets are found under the flow's own constraints, which time the
# functional paths and the free scan enable together: found under the
# functional ones alone, the scan enable nets lost their layers and shift
# setup fell to -305.7 ps.
dict set mode_sdc flow $::env(FLOW_SDC)
load_mode flow
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt
set full [expr {min([report_mode "full route" shift], [report_mode "full route" func])}]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_slew_nets reroute

# Keep the full route, with half of M2 and M3 over the stash's key compare
# (grt_layers.tcl), for the detailed router. On those guides a detailed
# route of top-grt-08's tree database was down to 32 violations after its
# fourth pass (top-route-09), where top-route-08, on guides without it,
# had 853 and stalled at 149 from its thirteenth. The incremental routes had been kept
# where they timed better (top-grt-08: 49.6 ps and 183 slew pins better);
# the ECO stage now repairs that timing on the routed database, where the
# incremental routes' guides would have left the router's stall.
write_db $::env(RESULTS_DIR)/5_1_grt_full.odb
puts [format "reroute: keeping the full route, worst setup %.1f ps against %.1f ps on the incremental routes" $full $incremental]
write_db $::env(RESULTS_DIR)/5_1_grt.odb
