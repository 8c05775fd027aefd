# Global route clock report

# Measure the register clock arrivals and the worst slacks in the functional
# mode here, because a database read back has no global routes to estimate
# from. The functional constraints are the flow's with test_mode and
# scan_enable held at 0, so hold them for the report and free them again.
source [file join [file dirname [info script]] global_route_repair.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
report_clock_arrivals 5_1_grt $::env(REPORTS_DIR)/5_1_grt_clock_arrivals.rpt
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  utl::info FLW 1135 [format "clock arrivals: 5_1_grt, func %s setup %.1f hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_enable]
