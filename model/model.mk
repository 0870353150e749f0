# Model checking of the ordering and replay rules

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT := 300
MODELS := mou_messages mou_pipeline

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc) found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failed=""; \
	for name in $(MODELS); do \
	  echo "model: $$name: generating the checker"; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  echo "model: $$name: compiling"; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  echo "model: $$name: checking, at most $(MODEL_LIMIT) s on $(MODEL_THREADS) threads"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name: FAIL, ran past $(MODEL_LIMIT) s"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name: FAIL (exit $$status), trace in $(MODEL_BUILD)/$$name.log"; \
	    grep -m 3 -E "failed|violated|undefined|error" $(MODEL_BUILD)/$$name.log | sed 's/^/    /'; \
	    failed="$$failed $$name"; \
	  else \
	    echo "model: $$name: pass in $$seconds s, $$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: failed:$$failed" >&2; exit 1; fi
