# Siamang-CT top clock settings

# Clock tree, then repair from the constraints read again with the tree built
# The PRE_CTS hook builds the clock structure (trunk, group gates, matched
# branches), the local trees below it and their pads. The tree step's own
# call then gets only the clk port's net, whose one load is the clock mux,
# so it builds nothing. It needs -wire_unit, because a second call in one
# session fails its characterization without it (CTS-0065).
export CLOCK_STRUCTURE_TCL = $(INPUTS)/flow/siamang_ct/clock_structure.tcl

# Repeater spacing on the branches and on the feeds' ways to their taps, in
# um. A branch stage costs about 20 ps of insertion at SS, which every
# register and partition pays, so the branches stay at five stages.
export CLOCK_BRANCH_STEP = 75
export CLOCK_REPEATER_STEP = 40
export CLOCK_BALANCE_CORNERS = slow

# Trunk stage cell. Four SLVT INVx8 in place of four BUFx16f took 16.6 ps
# off the flat insertion at SS on the routed wires of top-route-07 (cells
# swapped in sta), although their input load slows the mux by about 6 ps.
export CLOCK_TRUNK_CELL = INVx8_ASAP7_75t_SL

# Aim the top's own registers 15 ps before the middle of the partition's
# insertion in its view. On top-route-07 the flat analysis at SS put the
# partition's registers at 192.2 to 255.5 ps after its pin, 10.4 ps below
# the view's middle (197.1 to 271.5 ps), and the top's latest register
# 16.9 ps after the partition's latest.
export CLOCK_TARGET_OFFSET = -15

# Spread the roots of the stash's eight entry key trees, which the builder
# puts within 8 um of one another, onto a ring of 12 um (spread_roots.tcl)
export CLOCK_ROOT_SPREAD = *u_stash.g_entry*.key_clk 12

export CLOCK_TAP_TREE_ARGS = -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 50 -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export CTS_ARGS = -clk_nets clk -wire_unit 20 -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L}
export PRE_CTS_TCL = $(INPUTS)/flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(INPUTS)/flow/common/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export REPAIR_SDC = $(TOP_FUNC_SDC)
export REPAIR_SHIFT_SDC = $(INPUTS)/constraints/siamang_ct_shift.sdc
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Rebuild the tree when the structure scripts change
$(TOP_RESULTS)/4_1_cts.odb: $(INPUTS)/flow/siamang_ct/clock_structure.tcl $(INPUTS)/flow/siamang_ct/clock_unit_placement.tcl \
  $(INPUTS)/flow/siamang_ct/spread_roots.tcl
