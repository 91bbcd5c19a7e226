# Protocol model checks

MODEL_DIR := model
MODEL_BUILD := build/model
MODELS := messages pool_pipeline
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

# Rules switched off by the fault runs, as model:switch
MODEL_FAULTS := messages:RESERVE_AT_ENQUEUE \
                messages:MARGIN_ALL_NAMES \
                messages:LANE_PAIR_RULE \
                messages:GUARD_WAITS_FOR_DESCRIPTOR \
                pool_pipeline:APPEND_INTERLOCK \
                pool_pipeline:LANE_INTERLOCK \
                pool_pipeline:FREE_LIST_INTERLOCK \
                pool_pipeline:RESERVE_AT_ENQUEUE

.PHONY: model model-faults

model:
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@set -e; for m in $(MODELS); do \
	  echo "model: generating $$m"; \
	  rumur --quiet --output $(MODEL_BUILD)/$$m.c $(MODEL_DIR)/$$m.m; \
	  echo "model: compiling $$m"; \
	  gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$m $(MODEL_BUILD)/$$m.c -lpthread; \
	  echo "model: checking $$m (log in $(MODEL_BUILD)/$$m.log)"; \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1 || status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$m.log | sed "s/^[[:space:]]*/model: $$m: /"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$m.log; then \
	    grep -m3 -E "failed|deadlock|timeout" $(MODEL_BUILD)/$$m.log || true; \
	    echo "model: $$m FAILED (exit $$status)"; exit 1; \
	  fi; \
	  echo "model: $$m passed"; \
	done

# Check that each model fails with one of its rules switched off
model-faults:
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@set -e; for fault in $(MODEL_FAULTS); do \
	  m=$${fault%%:*}; switch=$${fault#*:}; name=$${m}_$$switch; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $(MODEL_DIR)/$$m.m > $(MODEL_BUILD)/$$name.m; \
	  if cmp -s $(MODEL_DIR)/$$m.m $(MODEL_BUILD)/$$name.m; then \
	    echo "model-faults: switch $$switch not found in $$m.m"; exit 1; \
	  fi; \
	  echo "model-faults: checking $$m without $$switch"; \
	  rumur --quiet --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m; \
	  gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q "error(s) found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model-faults: $$m without $$switch was not caught"; exit 1; \
	  fi; \
	  grep -m1 -E "Assertion failed|invariant .* failed|deadlock" $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/model-faults: caught: /"; \
	done; \
	echo "model-faults: every fault caught"
