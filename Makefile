# Siamang-CT

.PHONY: all ci model bench function shard top early signoff pictures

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

# Every check of both levels
signoff: top
	signoff run signoff/shard.toml --out build/signoff/shard
	signoff run signoff/siamang_ct.toml --out build/signoff/siamang_ct

# Layout pictures for runs/, from the placed databases, named after the run
SHARD_RUN ?= shard-place
TOP_RUN ?= siamang_ct-place
PICTURE = PICTURE_PIXELS=1500 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl

pictures:
	mkdir -p build/pictures
	PICTURE_ODB=build/shard/results/asap7/shard/base/3_place.odb PICTURE_PNG=build/pictures/shard.png $(PICTURE)
	PICTURE_ODB=build/siamang_ct/results/asap7/siamang_ct/base/3_place.odb PICTURE_PNG=build/pictures/siamang_ct.png $(PICTURE)
	convert build/pictures/shard.png -resize x360 -colors 64 runs/pictures/$(SHARD_RUN).png
	convert build/pictures/siamang_ct.png -resize x360 -colors 64 runs/pictures/$(TOP_RUN).png
