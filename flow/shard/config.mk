# Shard partition flow

export DESIGN_NAME = shard
export DESIGN_NICKNAME = shard

# Inputs, copied into the run folder by content
INPUTS = $(WORK_HOME)/inputs
SHARD_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)

MACROS = fakeram_256x128
include $(INPUTS)/flow/common/asap7.mk

# Synthesis
export VERILOG_FILES = $(INPUTS)/rtl/siamang_pkg.sv \
                       $(INPUTS)/rtl/clock_gate.sv \
                       $(INPUTS)/rtl/sram_single_port.sv \
                       $(sort $(wildcard $(INPUTS)/rtl/shard/*.sv))
export SYNTH_HIERARCHICAL = 0
# The flow frees the scan enable that the functional constraints hold
export SDC_FILE = $(INPUTS)/flow/shard/flow.sdc
export SHARD_FUNC_SDC = $(INPUTS)/constraints/shard_func.sdc

# Floorplan, 4:3 at 54% start utilization, the macros against the north edge.
# The outline is held at the one that the top is built around.
export PRE_FLOORPLAN_TCL = $(INPUTS)/flow/shard/die_size.tcl
export SHARD_OUTLINE = 119.934 90.45
export FOOTPRINT_TCL = $(INPUTS)/flow/shard/pin_placement.tcl
export POST_FLOORPLAN_TCL = $(INPUTS)/flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(INPUTS)/flow/shard/macro_placement.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(INPUTS)/flow/shard/pdn.tcl
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(INPUTS)/flow/shard/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(INPUTS)/flow/shard/global_route_hook.tcl

# Placement, connecting the supplies of every cell that a step adds
export PLACE_DENSITY = 0.62
# Stitch the chains by placement and give the scan enable a tree, before the
# ports and long nets are buffered
export POST_GLOBAL_PLACE_TCL = $(INPUTS)/flow/shard/global_place_hook.tcl
export POST_RESIZE_TCL = $(INPUTS)/flow/common/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(INPUTS)/flow/common/global_connect.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and the repair after it
include $(INPUTS)/flow/shard/clock.mk

# Rerun synthesis when a setting that it reads changes
SYNTH_SETTINGS := $(SYNTH_HIERARCHICAL) $(SYNTH_ARGS) $(ADDER_MAP_FILE) $(ASAP7_USE_VT) $(CORNER) $(DONT_USE_CELLS)
SYNTH_STAMP = $(INPUTS)/synth_settings.txt
$(shell echo '$(SYNTH_SETTINGS)' | cmp -s - $(SYNTH_STAMP) || echo '$(SYNTH_SETTINGS)' > $(SYNTH_STAMP))
$(SHARD_RESULTS)/1_1_yosys_canonicalize.rtlil: $(SYNTH_STAMP)
$(SHARD_RESULTS)/clock_period.txt: $(SHARD_FUNC_SDC)

# Rerun the floorplan when its settings or hooks change, which ORFS does not track
$(SHARD_RESULTS)/2_1_floorplan.odb: $(INPUTS)/flow/shard/config.mk $(INPUTS)/flow/common/scan_replace.tcl \
  $(INPUTS)/flow/shard/die_size.tcl $(INPUTS)/flow/shard/fastroute.tcl
$(SHARD_RESULTS)/3_3_place_gp.odb: $(INPUTS)/flow/common/scan_stitch.tcl \
  $(INPUTS)/flow/shard/global_place_hook.tcl $(INPUTS)/flow/shard/scan_enable_tree.tcl
$(SHARD_RESULTS)/4_1_cts.odb: $(INPUTS)/flow/shard/clock.mk $(INPUTS)/flow/common/pre_cts.tcl $(INPUTS)/flow/common/post_cts.tcl \
  $(INPUTS)/constraints/shard_func.sdc $(INPUTS)/constraints/shard_shift.sdc
$(SHARD_RESULTS)/5_1_grt.odb: $(INPUTS)/flow/shard/global_route_hook.tcl
