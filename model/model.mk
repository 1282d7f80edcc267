# Murphi models

MODEL_DIR := model/murphi
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES := context_ownership bank_pipeline tile_boundary
MODEL_FAULTS := $(basename $(notdir $(wildcard $(MODEL_DIR)/faults/*.sed)))

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck

.PHONY: model model-faults model-install model-tools

model-install:
	apt-get install -y rumur

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, run make model-install"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: C compiler $(MODEL_CC) not found"; exit 1; }

# Run every model and fail on any error, uncovered collision or overrun
model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  echo "model: generating $$name"; \
	  $(RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  echo "model: compiling $$name"; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  echo "model: checking $$name (limit $(MODEL_TIME_LIMIT) s)"; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log || status=$$?; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  grep -h "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  grep -h "cover .* hit" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "model: $$name FAIL, ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -h -A2 "error trace for" $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name FAIL, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name PASS in $$elapsed s"; \
	done

# Each broken copy must give a counterexample. One thread keeps the search
# breadth first, so the trace is a shortest one.
model-faults: model-tools
	@mkdir -p $(MODEL_BUILD)
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%.*}; \
	  echo "model: checking broken copy $$fault"; \
	  sed -f $(MODEL_DIR)/faults/$$fault.sed $(MODEL_DIR)/$$name.m > $(MODEL_BUILD)/$$fault.m || exit 1; \
	  if cmp -s $(MODEL_DIR)/$$name.m $(MODEL_BUILD)/$$fault.m; then echo "model: $$fault FAIL, edit did not apply"; exit 1; fi; \
	  $(RUMUR) --threads 1 --deadlock-detection stuck --output $(MODEL_BUILD)/$$fault.c $(MODEL_BUILD)/$$fault.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$fault $(MODEL_BUILD)/$$fault.c -lpthread || exit 1; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$fault > $(MODEL_BUILD)/$$fault.log || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error trace for" $(MODEL_BUILD)/$$fault.log; then \
	    grep -h -A2 "error trace for" $(MODEL_BUILD)/$$fault.log | tail -1; \
	    echo "model: $$fault PASS, counterexample found"; \
	  else \
	    echo "model: $$fault FAIL, no counterexample (status $$status)"; exit 1; \
	  fi; \
	done
