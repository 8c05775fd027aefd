# Timing repair after placement

set_dont_use $::env(DONT_USE_CELLS)

proc report_setup {step} {
  utl::info FLW 951 [format "place_repair: %s, worst setup slack %.1f ps, total %.1f ps, %d failing endpoints, %d instances" \
    $step [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [llength [[ord::get_db_block] getInsts]]]
}

# Repair with the functional constraints. The flow's own SDC leaves
# scan_enable free, and its paths into the partitions' scan enable pins then
# hold repair_timing on one endpoint for hundreds of passes. Later stages
# read the flow SDC again.
read_sdc $::env(TOP_FUNC_SDC)

# Measure the legal placement
estimate_parasitics -placement
report_setup "before repair"

# Keep the clock gates and the clock mux out of the repair. Gate cloning
# copied the group 3 clock gate twice in top-route-03, and after the tree
# both copies had no clock and no loads (undriven CLK pins at sign-off).
set clock_path_cells [concat [get_cells -quiet -filter "ref_name =~ ICG*" *] \
  [get_cells -quiet {u_clock_unit.u_clock_mux.*}]]
set_dont_touch $clock_path_cells

# Repair setup, move the new buffers out of the partition area, then
# legalize the new and resized cells
repair_timing_helper -setup
unset_dont_touch $clock_path_cells
source $::env(CLEAR_CHANNELS_TCL)
clear_channels
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
utl::info FLW 952 "place_repair: placement violations [check_placement -verbose]"

# Measure the repaired placement
estimate_parasitics -placement
report_setup "after repair"

# Connect the supplies of the repair's buffers and of those from resizing
global_connect
