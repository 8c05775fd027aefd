# Placed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the stage and the level's own SDC
set stage $::env(STAGE_ODB)
read_db $::env(RESULTS_DIR)/$stage
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_path $::env(REPORTS_DIR)/[file rootname $stage]_[file rootname [file tail $::env(SDC_FILE)]].rpt
set report [open $report_path w]
proc emit {text} {
  global report
  puts $text
  puts $report $text
}

emit "Timing of $stage with [file tail $::env(SDC_FILE)] at [sta::cmd_scene], placement parasitics"
emit [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
emit [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Count cells, flops and the SLVT share
set cells 0
set flops 0
set slvt 0
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {incr slvt}
  if {[regexp {^(SDF|DFF)} [$master getName]]} {incr flops}
  if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} {incr ties}
}
emit [format "cells %d (flops %d, tie cells %d), SLVT %d = %.1f%%" $cells $flops $ties $slvt [expr {100.0 * $slvt / $cells}]]

# List the worst endpoints with their logic depth
emit ""
emit [format "%8s %6s  %-60s %s" slack levels startpoint endpoint]
set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {![regexp {^(SDF|DFF|ICG|fakeram)} $cell]} {incr levels}
    }
  }
  emit [format "%8.1f %6d  %-60s %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Give the full worst paths
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_path
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_path
puts "Report written to $report_path"
