# Siamang-CT

.PHONY: all ci model bench function shard top early signoff clean-signoff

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
