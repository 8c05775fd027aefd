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


# Hold repair keeps HB1xp67 to HB4xp67 and takes HB4xp67. With HB2xp67
# alone (HOLD_DELAY_CELLS) the hold cells came to 2,837 in place of 2,561,
# about 9.4% of the cell area against 11.36%, but the global route's repair
# and legalization then left -211.8 ps on the walker's carry register paths
# against -44.7 ps (shard-route-05).
