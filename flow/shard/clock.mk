# Shard clock settings

# Clock tree, then repair from the constraints read again with the tree built
# The PRE_CTS hook drives every clock gate from one root buffer, builds the
# gated trees and the register and macro trees, and pads them to the latest.
# The root is the clk port's only load, so the tree step's own call builds
# nothing. It needs -wire_unit, because a second call in one session fails
# its characterization without it (CTS-0065).
export CLOCK_GATE_ROOT = BUFx24_ASAP7_75t_L
export CLOCK_TAP_TREE_ARGS = -sink_clustering_enable -num_static_layers 1 -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export CTS_ARGS = -clk_nets clk -wire_unit 20 -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx24_ASAP7_75t_L}
export PRE_CTS_TCL = $(INPUTS)/flow/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(INPUTS)/flow/common/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export REPAIR_SDC = $(SHARD_FUNC_SDC)
export REPAIR_SHIFT_SDC = $(INPUTS)/constraints/shard_shift.sdc
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Repair hold with HB2xp67 alone. With HB1xp67 to HB4xp67 the repair took
# HB4xp67 (40 ps at FF) for scan hops between clock trees that lack about
# 12 ps, and the hold cells were 11.36% of the cell area (shard-route-04);
# a replay of the repair after the tree with HB2xp67 alone gave 9.4%.
export HOLD_DELAY_CELLS = HB2xp67
