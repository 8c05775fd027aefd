# Protocol models

MODELS := shard_pipeline tile_messages
BUILD := ../build/model
TIME_LIMIT := 300
THREADS := 4
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off
CFLAGS := -O2 -mcx16

# Fault variants: model, value of FAULT, expected verdict
FAULTS := shard_pipeline:1:fail shard_pipeline:2:fail shard_pipeline:3:fail \
          shard_pipeline:4:pass shard_pipeline:5:fail \
          tile_messages:1:fail tile_messages:2:fail tile_messages:3:fail

.PHONY: all faults clean

all:
	@for model in $(MODELS); do \
	  $(MAKE) --no-print-directory check MODEL=$$model SOURCE=$$model.m EXPECT=pass || exit 1; \
	done
	@echo "models: PASS"

faults:
	@mkdir -p $(BUILD)
	@for fault in $(FAULTS); do \
	  model=$${fault%%:*}; rest=$${fault#*:}; value=$${rest%%:*}; expect=$${rest#*:}; \
	  sed "s/^  FAULT: 0;/  FAULT: $$value;/" $$model.m > $(BUILD)/$${model}_fault$$value.m; \
	  grep -q "^  FAULT: $$value;" $(BUILD)/$${model}_fault$$value.m || { echo "$$model: no FAULT constant"; exit 1; }; \
	  $(MAKE) --no-print-directory check MODEL=$${model}_fault$$value \
	    SOURCE=$(abspath $(BUILD))/$${model}_fault$$value.m EXPECT=$$expect || exit 1; \
	done
	@echo "fault variants: PASS"

# Build, run and judge one model
.PHONY: check
check:
	@mkdir -p $(BUILD)
	@echo "$(MODEL): generating verifier"
	@rumur $(RUMUR_FLAGS) --output $(BUILD)/$(MODEL).c $(SOURCE)
	@echo "$(MODEL): compiling"
	@cc $(CFLAGS) -o $(BUILD)/$(MODEL) $(BUILD)/$(MODEL).c -lpthread
	@echo "$(MODEL): checking, time limit $(TIME_LIMIT) s, log in $(BUILD)/$(MODEL).log"
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$(MODEL) > $(BUILD)/$(MODEL).log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $(BUILD)/$(MODEL).log | tail -1 | sed 's/^[[:space:]]*//'); \
	failure=$$(grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|^[[:space:]]*deadlock' $(BUILD)/$(MODEL).log | head -1 | sed 's/^[[:space:]]*//'); \
	uncovered=$$(grep -c 'not hit' $(BUILD)/$(MODEL).log); \
	if [ $$status -eq 124 ]; then verdict=timeout; \
	elif [ $$status -eq 0 ] && [ $$uncovered -eq 0 ] && grep -q 'No error found' $(BUILD)/$(MODEL).log && [ -n "$$summary" ]; then verdict=pass; \
	elif [ $$status -ne 0 ] && [ -n "$$failure" ]; then verdict=fail; \
	else verdict=error; fi; \
	echo "$(MODEL): $${summary:-no state count}"; \
	[ -z "$$failure" ] || echo "$(MODEL): $$failure"; \
	[ $$uncovered -eq 0 ] || echo "$(MODEL): $$uncovered cover properties not hit"; \
	echo "$(MODEL): verdict $$verdict, expected $(EXPECT)"; \
	[ "$$verdict" = "$(EXPECT)" ]

clean:
	rm -rf $(BUILD)
