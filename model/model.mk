MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3
MODEL_SECONDS ?= 300
MODELS ?= sf_messages sf_pipeline

.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODELS); do \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/$$name.c model/$$name.m; \
	  cc -std=c11 -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c; \
	  echo "model $$name"; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -A2 -E '^State Space Explored' $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -eq 124 ]; then echo "model $$name: time-out after $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    grep -m1 -A1 'error trace for' $(MODEL_BUILD)/$$name.log || true; \
	    echo "model $$name: failed, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done
