# Siamang-CT top routing settings

# Global routing. The repair after the tree used the functional
# constraints; the flow's own SDC leaves the scan enable free at the 840 ps
# clock, and repair at global route would then work on thousands of
# shift-only endpoints.
export SKIP_INCREMENTAL_REPAIR = 1

# Send long and critical nets to the upper layers. Without it the update bus
# from the column to the north strips ran on M2 and M3 for most of its
# 400 um, 600 ps a repeater stage (-808.1 ps at SS after global routing,
# where placement had read -15.7 ps).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -resistance_aware -critical_nets_percentage 10

# Rebuild the update bus repeater trees that cross the die
export PRE_GLOBAL_ROUTE_TCL = $(INPUTS)/flow/siamang_ct/pre_global_route.tcl

# Repair both modes on the global routes, then report the register clock
# arrivals there
export POST_GLOBAL_ROUTE_TCL = $(INPUTS)/flow/siamang_ct/global_route_hook.tcl

# Detailed routing. Stop after 20 iterations so that a routed database is
# always written: top-route-02 stood at 36 violations from its eleventh to
# its fifteenth iteration (15 to 34 minutes each), and a run that does not
# converge by the twentieth needs a cause found, not more iterations.
export DETAILED_ROUTE_END_ITERATION = 20

# Rerun global routing when these settings change
$(TOP_RESULTS)/5_1_grt.odb: $(INPUTS)/flow/siamang_ct/route.mk $(INPUTS)/flow/siamang_ct/global_route_hook.tcl \
  $(INPUTS)/flow/siamang_ct/clock_arrivals.tcl $(INPUTS)/flow/siamang_ct/global_route_repair.tcl \
  $(INPUTS)/flow/siamang_ct/hold_delay_cells.tcl $(INPUTS)/flow/siamang_ct/pre_global_route.tcl \
  $(INPUTS)/flow/siamang_ct/broadcast_trees.tcl $(INPUTS)/flow/siamang_ct/clear_channels.tcl
