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

# Hold repair after the tree takes HB2xp67 alone (24 ps at FF), since a scan
# hop between two clock trees lacks about 12 ps and HB4xp67 (40 ps), which
# the repair prefers for its delay per area, wastes most of its delay.
export HOLD_DELAY_CELLS = HB2xp67

# Aim the walker's carry register tree 20 ps before the latest of all trees,
# which leaves it one pad in place of two. After global routing its tree
# reads about 44 ps later at FF than the tree stage estimates (root wire
# 25.6 to 56.5 ps, leaf wire 42.9 to 53.7 ps). With two pads, the global
# route's repair found 567 hold misses on the register's inputs, added
# 912 BUFx2 around it, and legalization then left -211.8 ps on its outputs.
export CLOCK_TREE_OFFSETS = u_walker.u_carry.u_clock_gate.u_icg -20
