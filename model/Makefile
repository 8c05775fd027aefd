# Protocol models

BUILD := ../build/model
TIME_LIMIT := 300
# The pipeline model's liveness proof took 818 s at 4 threads, and its run with
# two return places 520 s at 2 threads
LIVENESS_TIME_LIMIT := 1800
THREADS := 4
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off --pack-state off
CFLAGS := -O2 -mcx16

# Runs: model, constants set (NAME=value joined by commas, or none), expected
# verdict. The pipeline model follows one key in each run and checks liveness
# in a run of its own. Its run with two return places is the one in which the
# lookup hold of the memory arbiter meets a lookup that could leave. The
# message model runs from each start layout.
RUNS := shard_pipeline:FOLLOWED_KEY=1:pass \
        shard_pipeline:FOLLOWED_KEY=2:pass \
        shard_pipeline:FOLLOWED_KEY=3:pass \
        shard_pipeline:FOLLOWED_KEY=4:pass \
        shard_pipeline:FOLLOWED_KEY=5:pass \
        shard_pipeline:FOLLOWED_KEY=3,LIVENESS_RUN=1:pass \
        shard_pipeline:FOLLOWED_KEY=3,RETURN_DEPTH=2:pass \
        lookup_credits:none:pass \
        tile_messages:none:pass \
        tile_messages:START=1:pass

# LANE_FIX=0 is the dispatch lane before commit 7029ce7, which let a marker go
# alone ahead of a stale item. Variants that must fail follow every key, so
# that each stops at its first error.
VARIANTS := shard_pipeline:LANE_FIX=0:fail \
            tile_messages:LANE_FIX=0:fail \
            shard_pipeline:FAULT=1:fail \
            shard_pipeline:FAULT=2:fail \
            shard_pipeline:FAULT=3:fail \
            shard_pipeline:FAULT=4,FOLLOWED_KEY=2:pass \
            shard_pipeline:FAULT=5:fail \
            shard_pipeline:FAULT=6:fail \
            shard_pipeline:FAULT=7:fail \
            shard_pipeline:FAULT=8:fail \
            lookup_credits:FAULT=1:fail \
            lookup_credits:FAULT=2:fail \
            lookup_credits:FAULT=3:fail \
            lookup_credits:FAULT=4:fail \
            tile_messages:FAULT=1:fail \
            tile_messages:FAULT=2:fail \
            tile_messages:FAULT=3:fail \
            tile_messages:FAULT=4:fail \
            tile_messages:FAULT=5:fail \
            tile_messages:FAULT=6:fail \
            tile_messages:START=1,FAULT=7:fail

.PHONY: all faults runs clean

all:
	@$(MAKE) --no-print-directory runs LIST="$(RUNS)" TITLE=models

faults:
	@$(MAKE) --no-print-directory runs LIST="$(VARIANTS)" TITLE=variants

# Make each run's source, then check it against its expected verdict
runs:
	@mkdir -p $(BUILD)
	@status=0; \
	for run in $(LIST); do \
	  model=$${run%%:*}; rest=$${run#*:}; settings=$${rest%%:*}; expect=$${rest#*:}; \
	  if [ "$$settings" = none ]; then name=$$model; \
	  else name=$${model}_$$(echo $$settings | tr 'A-Z=,' 'a-z__'); fi; \
	  cp $$model.m $(BUILD)/$$name.m; \
	  for setting in $$(echo $$settings | tr ',' ' ' | sed 's/none//'); do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^  $$constant: [0-9]*;/  $$constant: $$value;/" $(BUILD)/$$name.m; \
	    grep -q "^  $$constant: $$value;" $(BUILD)/$$name.m || { echo "$$name: no $$constant constant"; exit 1; }; \
	  done; \
	  limit=$(TIME_LIMIT); \
	  case ",$$settings," in *,LIVENESS_RUN=1,*|*,RETURN_DEPTH=2,*) limit=$(LIVENESS_TIME_LIMIT);; esac; \
	  $(MAKE) --no-print-directory check MODEL=$$name TIME_LIMIT=$$limit \
	    SOURCE=$(abspath $(BUILD))/$$name.m EXPECT=$$expect || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(TITLE): PASS"; else echo "$(TITLE): FAIL"; fi; \
	exit $$status

# Build, run and judge one model
.PHONY: check
check:
	@mkdir -p $(BUILD)
	@echo "$(MODEL): generating verifier"
	@rumur $(RUMUR_FLAGS) --output $(BUILD)/$(MODEL).c $(SOURCE)
	@echo "$(MODEL): compiling"
	@cc $(CFLAGS) -o $(BUILD)/$(MODEL) $(BUILD)/$(MODEL).c -lpthread
	@echo "$(MODEL): checking, time limit $(TIME_LIMIT) s, log in $(BUILD)/$(MODEL).log"
	@status=0; start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(MODEL) > $(BUILD)/$(MODEL).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $(BUILD)/$(MODEL).log | tail -1 | sed 's/^[[:space:]]*//'); \
	failure=$$(grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|^[[:space:]]*deadlock' $(BUILD)/$(MODEL).log | head -1 | sed 's/^[[:space:]]*//'); \
	uncovered=$$(grep -c 'not hit' $(BUILD)/$(MODEL).log); \
	if [ $$status -eq 124 ]; then verdict=timeout; \
	elif [ $$status -eq 0 ] && [ $$uncovered -eq 0 ] && grep -q 'No error found' $(BUILD)/$(MODEL).log && [ -n "$$summary" ]; then verdict=pass; \
	elif [ $$status -ne 0 ] && [ -n "$$failure" ]; then verdict=fail; \
	else verdict=error; fi; \
	echo "$(MODEL): $${summary:-no state count}, $$seconds s wall"; \
	[ -z "$$failure" ] || echo "$(MODEL): $$failure"; \
	[ $$uncovered -eq 0 ] || echo "$(MODEL): $$uncovered cover properties not hit"; \
	echo "$(MODEL): verdict $$verdict, expected $(EXPECT)"; \
	[ "$$verdict" = "$(EXPECT)" ]

clean:
	rm -rf $(BUILD)
