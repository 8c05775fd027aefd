# Clock tree timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the stage with its tree and the level's own SDC
set stage $::env(STAGE_ODB)
read_db $::env(RESULTS_DIR)/$stage
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set report_path $::env(REPORTS_DIR)/[file rootname $stage]_clock.rpt
puts "Clock report of $stage with [file tail $::env(SDC_FILE)] in $report_path"
report_clock_latency -include_internal_latency > $report_path
report_clock_skew -setup >> $report_path
report_clock_skew -hold >> $report_path
report_tns >> $report_path
report_wns >> $report_path
report_worst_slack -min >> $report_path
report_checks -path_delay min -group_path_count 20 -format end >> $report_path
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report_path
report_checks -path_delay max -group_path_count 20 -format end >> $report_path
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report_path
