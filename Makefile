# Siamang-CT

.PHONY: all ci model bench function shard top early signoff handoff pictures

all: top

# Landing checks, as CI runs them
ci:
	scripts/ci.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Testbench and mutants on the RTL
bench:
	signoff run signoff/siamang_ct.toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/siamang_ct.toml --only lock,design,bench,mutants --out build/signoff/function

# Partition and top through placement
shard:
	$(MAKE) -C flow shard-place shard-timing shard-check shard-abstract

top: shard
	$(MAKE) -C flow top-place top-timing

# Constraints and taps of both levels
early: top
	$(MAKE) -C flow shard-early top-early

# Every level from a clean checkout to GDS, the partition through its data
# and clock ECOs and the top against its views through its ECO, then the
# command and the project's own checks
SHARD_FINAL = $(CURDIR)/build/shard/results/asap7/shard/clock_eco
signoff:
	$(MAKE) -C flow shard-final
	$(MAKE) -C flow shard-clock-eco-abstract
	$(MAKE) -C flow top-final SHARD_VIEWS=$(SHARD_FINAL)
	$(MAKE) -C flow top-eco
	scripts/signoff_all.sh

# Hand-off views of both levels, from the routed databases and their
# sign-off runs. Name the runs for the manifest when you know them.
HANDOFF ?= build/handoff
HANDOFF_SHARD_RUN ?= not named
HANDOFF_TOP_RUN ?= not named
handoff:
	scripts/handoff.sh -out $(HANDOFF) -shard_run '$(HANDOFF_SHARD_RUN)' -top_run '$(HANDOFF_TOP_RUN)'

# Layout pictures for runs/, from the placed databases, named after the run
SHARD_RUN ?= shard-place
# Draw the routed level when it exists, else the placed one
picture_stage = $(or $(wildcard $(1)/6_final.odb),$(1)/3_place.odb)
TOP_RUN ?= siamang_ct-place
PICTURE = PICTURE_PIXELS=1500 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl

pictures:
	mkdir -p build/pictures
	PICTURE_ODB=$(call picture_stage,build/shard/results/asap7/shard/clock_eco) PICTURE_PNG=build/pictures/shard.png $(PICTURE)
	PICTURE_ODB=$(call picture_stage,build/siamang_ct/results/asap7/siamang_ct/eco) PICTURE_PNG=build/pictures/siamang_ct.png $(PICTURE)
	convert build/pictures/shard.png -resize x360 -colors 64 runs/pictures/$(SHARD_RUN).png
	convert build/pictures/siamang_ct.png -resize x360 -colors 64 runs/pictures/$(TOP_RUN).png
