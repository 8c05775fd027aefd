# Physical design flow

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD = $(ROOT)/build
override NUM_CORES := 4
# The top runs at 4 threads to global route and at 8 from detailed route
# on; results repeat only at a fixed count
override TOP_CORES := 4
override TOP_ROUTE_CORES := 8
export TMPDIR = /tmp

# Keep DFFHQx4, which has no scan twin, and the platform's list out of synthesis
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: shard-inputs shard-synth shard-floorplan shard-place-global shard-place \
        shard-cts shard-route shard-final shard-timing shard-check shard-abstract ci-shard

# Copy a macro's LEF and Liberty, and one Liberty a corner under its own library name
define copy_macro_views
	rsync -rc $(PLATFORM_DIR)/lef/$(1).lef $(PLATFORM_DIR)/lib/NLDM/$(1).lib $(2)/
	for corner in slow fast typ; do \
	  sed 's/^library($(1))/library($(1)_'$$corner')/' $(2)/$(1).lib > $(2)/$(1)_$$corner.lib.new; \
	  cmp -s $(2)/$(1)_$$corner.lib.new $(2)/$(1)_$$corner.lib || mv $(2)/$(1)_$$corner.lib.new $(2)/$(1)_$$corner.lib; \
	  rm -f $(2)/$(1)_$$corner.lib.new; \
	done
endef

# Shard partition
SHARD_WORK = $(BUILD)/shard
SHARD_RESULTS = $(SHARD_WORK)/results/asap7/shard/base
SHARD_REPORTS = $(SHARD_WORK)/reports/asap7/shard/base
SHARD_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SHARD_WORK)/inputs/flow/shard/config.mk \
  WORK_HOME=$(SHARD_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Copy the inputs by content, so unchanged files keep their dates and stages
shard-inputs:
	@echo "shard: copying flow inputs to $(SHARD_WORK)/inputs"
	@mkdir -p $(SHARD_WORK)/inputs/macros
	rsync -rc --delete $(ROOT)/rtl $(ROOT)/constraints $(SHARD_WORK)/inputs/
	rsync -rc --delete --exclude Makefile $(ROOT)/flow $(SHARD_WORK)/inputs/
	$(call copy_macro_views,fakeram_256x128,$(SHARD_WORK)/inputs/macros)

shard-synth: shard-inputs
	$(SHARD_ORFS) synth
	@grep -E "Number of cells|Chip area" $(SHARD_REPORTS)/synth_stat.txt | tail -2

shard-floorplan: shard-inputs
	$(SHARD_ORFS) floorplan

shard-place-global: shard-inputs
	$(SHARD_ORFS) $(SHARD_RESULTS)/3_3_place_gp.odb

shard-place: shard-inputs
	$(SHARD_ORFS) place

shard-cts: shard-inputs
	$(SHARD_ORFS) cts

shard-route: shard-inputs
	$(SHARD_ORFS) route

# Fill, final report with extraction, and the GDS
shard-final: shard-inputs
	$(SHARD_ORFS) finish

# Worst paths at the slow corner after detailed placement
shard-timing: shard-place
	for mode in func shift; do \
	  $(SHARD_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_timing.tcl \
	    RUN_LOG_NAME_STEM=3_timing_$$mode STAGE_ODB=3_place.odb CORNERS=slow \
	    SDC_FILE=$(SHARD_WORK)/inputs/constraints/shard_$$mode.sdc || exit 1; \
	done

# Floorplan and scan targets on the placed shard
shard-check: shard-place-global
	$(ROOT)/scripts/check_floorplan.tcl shard $(SHARD_RESULTS)/3_3_place_gp.odb $(SHARD_WORK)/inputs/flow/shard/config.mk

# Abstract for the top, one corner a session so each view keeps its own
# clock-to-output. The routed shard gives it by default; CI takes the placed
# one (ABSTRACT_SOURCE=3_place) to reach the top's synthesis in its time.
ABSTRACT_SOURCE ?= 6_final
shard-abstract: $(if $(filter 6_final,$(ABSTRACT_SOURCE)),shard-final,shard-place)
	for corner in slow fast typ; do \
	  $(SHARD_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) || exit 1; \
	done

# CI: through global placement, then the run's checks
ci-shard: shard-place-global
	$(SHARD_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=ci_checks STAGE_ODB=3_3_place_gp.odb CORNERS=slow
	$(ROOT)/scripts/check_floorplan.tcl shard $(SHARD_RESULTS)/3_3_place_gp.odb $(SHARD_WORK)/inputs/flow/shard/config.mk
	$(ROOT)/scripts/test_check_floorplan.sh $(SHARD_RESULTS)/3_3_place_gp.odb $(SHARD_WORK)/inputs/flow/shard/config.mk
	@if [ -f $(ROOT)/signoff/shard.toml ]; then \
	  echo "ci-shard: signoff early on the placed shard"; \
	  cd $(ROOT) && signoff run signoff/shard.toml --early $(SHARD_RESULTS)/3_3_place_gp.odb --out build/signoff/shard.early; \
	else \
	  echo "ci-shard: NOT RUN signoff early, because signoff/shard.toml is missing"; \
	fi

# ECO on the routed shard as the variant eco, then its final report, GDS and views
.PHONY: shard-eco shard-eco-abstract

SHARD_ECO_RESULTS = $(SHARD_WORK)/results/asap7/shard/eco
SHARD_ECO_ORFS = $(SHARD_ORFS) FLOW_VARIANT=eco
SHARD_ECO_INPUTS = $(addprefix $(SHARD_RESULTS)/6_final.,odb spef sdc) $(ROOT)/flow/shard/eco.tcl $(ROOT)/flow/shard/clock_split.tcl $(ROOT)/flow/shard/apply_swaps.tcl \
  $(SHARD_WORK)/inputs/constraints/shard_func.sdc $(SHARD_WORK)/inputs/flow/shard/flow.sdc
SHARD_ECO_STAMP = $(SHARD_ECO_RESULTS)/eco_inputs.sha256

# Rerun the ECO when the content of an input changes, not only its date
ifneq ($(filter shard-eco% shard-clock-eco%,$(MAKECMDGOALS)),)
$(shell mkdir -p $(SHARD_ECO_RESULTS); sha256sum $(SHARD_ECO_INPUTS) | cmp -s - $(SHARD_ECO_STAMP) || \
  sha256sum $(SHARD_ECO_INPUTS) > $(SHARD_ECO_STAMP))
endif

$(SHARD_ECO_RESULTS)/6_1_fill.odb: $(SHARD_ECO_STAMP)
	$(SHARD_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/shard/eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  CORNERS='slow fast typ' ECO_SOURCE=$(SHARD_RESULTS)/6_final
	$(SHARD_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/shard/apply_swaps.tcl RUN_LOG_NAME_STEM=6_1_swaps

$(SHARD_ECO_RESULTS)/6_final.gds: $(SHARD_ECO_RESULTS)/6_1_fill.odb
	$(SHARD_ECO_ORFS) do-6_report
	cp $(SHARD_ECO_RESULTS)/6_1_fill.sdc $(SHARD_ECO_RESULTS)/6_final.sdc
	$(SHARD_ECO_ORFS) do-gds

shard-eco: $(SHARD_ECO_RESULTS)/6_final.gds

shard-eco-abstract: shard-eco
	for corner in slow fast typ; do \
	  $(SHARD_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=6_final || exit 1; \
	done

# Clock ECO after the data ECO, as the variant clock_eco: leaf nets split for
# the clock-pin slew, threshold swaps on the clock tree for the port register
# skew, removal of the hold cells that routing left with slack to spare,
# then its final report, GDS and views
.PHONY: shard-clock-eco shard-clock-eco-abstract

# SHARD_CLOCK_ECO_SOURCE=base takes the routed partition without the data ECO
SHARD_CLOCK_ECO_SOURCE ?= eco
SHARD_CLOCK_ECO_FROM = $(SHARD_WORK)/results/asap7/shard/$(SHARD_CLOCK_ECO_SOURCE)
SHARD_CLOCK_ECO_RESULTS = $(SHARD_WORK)/results/asap7/shard/clock_eco
SHARD_CLOCK_ECO_ORFS = $(SHARD_ORFS) FLOW_VARIANT=clock_eco
SHARD_CLOCK_ECO_INPUTS = $(addprefix $(SHARD_CLOCK_ECO_FROM)/6_final.,odb spef sdc) $(ROOT)/flow/shard/clock_eco.tcl $(ROOT)/flow/shard/clock_split.tcl $(ROOT)/flow/shard/apply_swaps.tcl \
  $(ROOT)/flow/shard/hold_recovery.tcl $(SHARD_WORK)/inputs/constraints/shard_func.sdc $(SHARD_WORK)/inputs/constraints/shard_shift.sdc
SHARD_CLOCK_ECO_STAMP = $(SHARD_CLOCK_ECO_RESULTS)/clock_eco_inputs.sha256

ifneq ($(filter shard-clock-eco%,$(MAKECMDGOALS)),)
$(shell mkdir -p $(SHARD_CLOCK_ECO_RESULTS); sha256sum $(SHARD_CLOCK_ECO_INPUTS) 2>/dev/null | cmp -s - $(SHARD_CLOCK_ECO_STAMP) || \
  sha256sum $(SHARD_CLOCK_ECO_INPUTS) > $(SHARD_CLOCK_ECO_STAMP) 2>/dev/null)
endif

# A swap may take a failing hold slack down to -5 ps. On shard-route-04 the
# two swaps that closed the port skew took FF hold from -1.2 to -2.2 ps,
# which fails either way until the data ECO repairs it.
$(SHARD_CLOCK_ECO_RESULTS)/6_1_fill.odb: $(SHARD_CLOCK_ECO_FROM)/6_final.gds $(SHARD_CLOCK_ECO_STAMP)
	$(SHARD_CLOCK_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/shard/clock_eco.tcl RUN_LOG_NAME_STEM=6_1_clock_eco \
	  CORNERS='slow fast typ' ECO_SOURCE=$(SHARD_CLOCK_ECO_FROM)/6_final CLOCK_ECO_HOLD_FLOOR_PS=-5
	$(SHARD_CLOCK_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/shard/apply_swaps.tcl RUN_LOG_NAME_STEM=6_1_swaps
	$(SHARD_CLOCK_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/shard/hold_recovery.tcl RUN_LOG_NAME_STEM=6_1_hold_recovery \
	  CORNERS='slow fast typ'

# The final partition's folder also gets the earlier stages' results that
# sign-off, the hand-off and the measurements read
$(SHARD_CLOCK_ECO_RESULTS)/6_final.gds: $(SHARD_CLOCK_ECO_RESULTS)/6_1_fill.odb
	$(SHARD_CLOCK_ECO_ORFS) do-6_report
	cp $(SHARD_CLOCK_ECO_RESULTS)/6_1_fill.sdc $(SHARD_CLOCK_ECO_RESULTS)/6_final.sdc
	$(SHARD_CLOCK_ECO_ORFS) do-gds
	cp $(addprefix $(SHARD_RESULTS)/,1_2_yosys.v 2_floorplan.odb scan_chains.txt) $(SHARD_CLOCK_ECO_RESULTS)/

shard-clock-eco: $(SHARD_CLOCK_ECO_RESULTS)/6_final.gds

shard-clock-eco-abstract: shard-clock-eco
	for corner in slow fast typ; do \
	  $(SHARD_CLOCK_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_SOURCE=6_final || exit 1; \
	done

# Top level, the shards as hardened blocks
.PHONY: top-inputs top-committed top-synth top-floorplan top-place top-cts top-route top-grt top-final \
        top-timing top-paths top-early top-early-input

TOP_WORK = $(BUILD)/siamang_ct
TOP_RESULTS = $(TOP_WORK)/results/asap7/siamang_ct/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/siamang_ct/base
SHARD_VIEWS ?= $(SHARD_RESULTS)
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_WORK)/inputs/flow/siamang_ct/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# RTL and constraints come from the checkout, or from TOP_SOURCE when given
TOP_SOURCE ?= $(ROOT)
top-inputs:
	@echo "top: copying flow inputs to $(TOP_WORK)/inputs, RTL from $(TOP_SOURCE)"
	@mkdir -p $(TOP_WORK)/inputs/macros
	rsync -rc --delete $(TOP_SOURCE)/rtl $(TOP_SOURCE)/constraints $(TOP_WORK)/inputs/
	rsync -rc --delete --exclude Makefile $(ROOT)/flow $(TOP_WORK)/inputs/
	$(call copy_macro_views,fakeregfile_128x64,$(TOP_WORK)/inputs/macros)
	$(call copy_macro_views,fakeregfile_64x64,$(TOP_WORK)/inputs/macros)
	$(ROOT)/flow/siamang_ct/prepare_inputs.sh $(TOP_WORK)/inputs $(SHARD_VIEWS)

# Export the committed RTL and constraints, so that a run can leave out
# edits in progress (make top-committed, then TOP_SOURCE=build/siamang_ct/committed)
TOP_COMMITTED = $(TOP_WORK)/committed
top-committed:
	@echo "top: exporting $$(git -C $(ROOT) rev-parse --short HEAD) to $(TOP_COMMITTED)"
	rm -rf $(TOP_COMMITTED)
	mkdir -p $(TOP_COMMITTED)
	git -C $(ROOT) archive HEAD rtl constraints | tar -x -C $(TOP_COMMITTED)

top-synth: top-inputs
	$(TOP_ORFS) synth
	@grep -E "cells$$|Chip area" $(TOP_REPORTS)/synth_stat.txt | tail -2

top-floorplan: top-inputs
	$(TOP_ORFS) floorplan

top-place: top-inputs
	$(TOP_ORFS) place

top-cts: top-inputs
	$(TOP_ORFS) cts

top-route: top-grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) route

# Global routing alone, to judge congestion and timing before detailed
# routing. The repaired database is then routed again in a session of its
# own (flow/siamang_ct/reroute.tcl), from a copy kept as
# 5_1_grt_incremental.odb. The stamp holds the hashes of that copy, the
# scripts and the result, so that a new global route or a changed script
# reroutes once.
TOP_REROUTE_STAMP = $(TOP_RESULTS)/5_1_grt_reroute.sha256
TOP_REROUTE_SCRIPTS = $(addprefix $(TOP_WORK)/inputs/flow/siamang_ct/,reroute.tcl slew_nets.tcl grt_layers.tcl)
top-grt: top-inputs
	$(TOP_ORFS) grt
	@cd $(TOP_RESULTS) && \
	if ! grep -q " 5_1_grt.odb$$" $(TOP_REROUTE_STAMP) 2>/dev/null || ! grep " 5_1_grt.odb$$" $(TOP_REROUTE_STAMP) | sha256sum --status -c; then \
	  echo "top-grt: keeping the repaired global route as 5_1_grt_incremental.odb"; \
	  cp 5_1_grt.odb 5_1_grt_incremental.odb; \
	fi; \
	if sha256sum --status -c $(TOP_REROUTE_STAMP) 2>/dev/null; then \
	  echo "top-grt: 5_1_grt.odb already rerouted"; \
	else \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_WORK)/inputs/flow/siamang_ct/reroute.tcl RUN_LOG_NAME_STEM=5_1_reroute || exit 1; \
	  sha256sum 5_1_grt_incremental.odb $(TOP_REROUTE_SCRIPTS) 5_1_grt.odb > $(TOP_REROUTE_STAMP); \
	fi

# The final report's metrics would time paths from an input that selects the
# clock ahead of the group gates' reference pins, which does not end. The
# partition's layout goes into the top's GDS.
top-final: top-route
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) SKIP_REPORT_METRICS=1 ADDITIONAL_GDS=$(TOP_WORK)/inputs/macros/shard.gds finish

# Worst functional paths at the slow corner after detailed placement
top-timing: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing STAGE_ODB=3_place.odb CORNERS=slow \
	  SDC_FILE=$(TOP_WORK)/inputs/constraints/siamang_ct_func.sdc

# Worst functional paths split into cell and wire delay, with their class
top-paths: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/siamang_ct/report_paths.tcl \
	  RUN_LOG_NAME_STEM=3_paths STAGE_ODB=3_place.odb CORNERS=slow \
	  SDC_FILE=$(TOP_WORK)/inputs/constraints/siamang_ct_func.sdc

# The placed top if it exists, else its netlist
top-early-input:
	@if [ -f $(TOP_RESULTS)/3_place.odb ]; then echo $(TOP_RESULTS)/3_place.odb; else echo $(TOP_RESULTS)/1_2_yosys.v; fi

top-early:
	@if [ ! -f $(ROOT)/signoff/siamang_ct.toml ]; then \
	  echo "top-early: signoff/siamang_ct.toml is missing, so signoff early did not run"; exit 1; \
	fi
	cd $(ROOT) && signoff run signoff/siamang_ct.toml --early $$($(MAKE) -s -C $(ROOT)/flow top-early-input) \
	  --out build/signoff/siamang_ct.early

# ECO on the routed top as the variant eco, threshold swaps on its
# extracted timing, then its final report and GDS
.PHONY: top-eco

TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/siamang_ct/eco
TOP_ECO_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) FLOW_VARIANT=eco
TOP_ECO_INPUTS = $(addprefix $(TOP_RESULTS)/6_final.,odb spef sdc) $(ROOT)/flow/siamang_ct/eco.tcl $(ROOT)/flow/siamang_ct/hold_delay_cells.tcl $(ROOT)/flow/siamang_ct/broadcast_trees.tcl $(ROOT)/flow/siamang_ct/eco_swaps.tcl \
  $(ROOT)/flow/siamang_ct/decongest.tcl $(TOP_REPORTS)/5_route_drc.rpt \
  $(TOP_WORK)/inputs/constraints/siamang_ct_func.sdc $(TOP_WORK)/inputs/constraints/siamang_ct_shift.sdc
TOP_ECO_STAMP = $(TOP_ECO_RESULTS)/eco_inputs.sha256

# Rerun the ECO when the content of an input changes, not only its date
ifneq ($(filter top-eco,$(MAKECMDGOALS)),)
$(shell mkdir -p $(TOP_ECO_RESULTS); sha256sum $(TOP_ECO_INPUTS) | cmp -s - $(TOP_ECO_STAMP) || \
  sha256sum $(TOP_ECO_INPUTS) > $(TOP_ECO_STAMP))
endif

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_STAMP)
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/siamang_ct/eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  CORNERS='slow fast typ' ECO_SOURCE=$(TOP_RESULTS)/6_final ECO_DRC_REPORT=$(TOP_REPORTS)/5_route_drc.rpt
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/siamang_ct/eco_swaps.tcl RUN_LOG_NAME_STEM=6_1_swaps \
	  CORNERS='slow fast typ'

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) SKIP_REPORT_METRICS=1 do-6_report
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) ADDITIONAL_GDS=$(TOP_WORK)/inputs/macros/shard.gds do-gds
	cp $(addprefix $(TOP_RESULTS)/,1_2_yosys.v 2_floorplan.odb scan_chains.txt) $(TOP_ECO_RESULTS)/

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# Timing of the routed top in both modes, as the ECO stage reads it before
# its first edit (6_routed_timing.log)
.PHONY: top-routed-timing
top-routed-timing:
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/flow/siamang_ct/eco.tcl RUN_LOG_NAME_STEM=6_routed_timing \
	  CORNERS='slow fast typ' ECO_SOURCE=$(TOP_RESULTS)/6_final ECO_DRC_REPORT=$(TOP_REPORTS)/5_route_drc.rpt ECO_MEASURE_ONLY=1
