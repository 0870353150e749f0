# Model checking of the ordering and replay rules

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT := 300
MODEL_ROWS ?= $(MODEL_DIR)/mou_rows.m

# Row model again with a clean victim that hits until its fill ends
MODELS := mou_messages mou_pipeline mou_rows mou_rows_clean_hits
MODEL_SOURCE_mou_rows_clean_hits := $(MODEL_ROWS)
MODEL_OFF_mou_rows_clean_hits := CLEAN_VICTIM_MISSES

# Row model with four entries, all of them in flight, for the full sign-off run
# Only the copy without the clean-victim miss rule is run. A miss on a clean
# victim acts as a load of another row or as no access, so on a reading of the
# model, not a proof, this copy's behaviours include those of the copy with
# the rule, which takes 122 s alone. The limit is twice the 767 s that the check took
# beside place and route runs, so a busier machine still passes.
MODEL_DEEP_LIMIT := 1500
MODEL_SOURCE_mou_rows_deep := $(MODEL_ROWS)
MODEL_OFF_mou_rows_deep := CLEAN_VICTIM_MISSES
MODEL_SET_mou_rows_deep := ENTRIES=4 IN_FLIGHT=4

# Copy a model with some of its switches turned off
MODEL_SWITCH_OFF = switch_off() { \
    source=$$1; target=$$2; shift 2; \
    cp $$source $$target || return 1; \
    for switch in "$$@"; do \
      sed -i "s/^  $$switch: true;/  $$switch: false;/" $$target || return 1; \
      grep -q "^  $$switch: false;" $$target || { echo "    no such switch $$switch in $$source"; return 1; }; \
    done; \
  };

# Give some constants of a model copy new values (NAME=VALUE)
MODEL_SET_CONSTANTS = set_constants() { \
    target=$$1; shift; \
    for setting in "$$@"; do \
      constant=$${setting%%=*}; value=$${setting\#*=}; \
      sed -i "s/^  $$constant: [0-9][0-9]*;/  $$constant: $$value;/" $$target || return 1; \
      grep -q "^  $$constant: $$value;" $$target || { echo "    no such constant $$constant in $$target"; return 1; }; \
    done; \
  };

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc) found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@$(MODEL_SWITCH_OFF) $(MODEL_SET_CONSTANTS) \
	failed=""; \
	check() { \
	  name=$$1; source=$$2; settings=$$3; shift 3; \
	  if [ $$# -gt 0 ] || [ -n "$$settings" ]; then \
	    changes="$$settings$${settings:+$${1:+, }}$${1:+$$* off}"; \
	    echo "model: $$name: $$source with $$changes"; \
	    switch_off $$source $(MODEL_BUILD)/$$name.m "$$@" || { echo "model: $$name: FAIL"; return 1; }; \
	    set_constants $(MODEL_BUILD)/$$name.m $$settings || { echo "model: $$name: FAIL"; return 1; }; \
	    source=$(MODEL_BUILD)/$$name.m; \
	  fi; \
	  echo "model: $$name: generating the checker"; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/$$name.c $$source || return 1; \
	  echo "model: $$name: compiling"; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || return 1; \
	  echo "model: $$name: checking, at most $(MODEL_LIMIT) s on $(MODEL_THREADS) threads"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name: FAIL, ran past $(MODEL_LIMIT) s"; return 1; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name: FAIL (exit $$status), trace in $(MODEL_BUILD)/$$name.log"; \
	    grep -m 3 -E "failed|violated|undefined|error" $(MODEL_BUILD)/$$name.log | sed 's/^/    /'; \
	    return 1; \
	  fi; \
	  echo "model: $$name: pass in $$seconds s, $$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	}; \
	$(foreach name,$(MODELS),check $(name) $(or $(MODEL_SOURCE_$(name)),$(MODEL_DIR)/$(name).m) \
	  "$(MODEL_SET_$(name))" $(MODEL_OFF_$(name)) || failed="$$failed $(name)";) \
	if [ -n "$$failed" ]; then echo "model: failed:$$failed" >&2; exit 1; fi

# Run the deep row model through the model target, under its own limit
.PHONY: model-deep
model-deep:
	@$(MAKE) --no-print-directory model MODELS=mou_rows_deep MODEL_LIMIT=$(MODEL_DEEP_LIMIT)

# Row model with one rule switched off
# Each variant must fail with the check named for it. A variant runs on one
# thread and without data normalization, so that its trace is the shortest
# one, the same on every run, and shows the values as written. The re-read
# only acts on a clean victim that still hits, so its variant also drops the
# tag block's clean-victim miss rule.
MODEL_FAULTS := DRAIN_OTHER_HALF_STALL FILL_WAITS_FOR_STORES FILL_WRITE_AFTER_READ \
  FILL_READY_AT_WRITE EVICTION_WAITS_FOR_STORES FILL_REREAD_ON_STORE
MODEL_ALSO_OFF_FILL_REREAD_ON_STORE := CLEAN_VICTIM_MISSES
MODEL_FAULT_ROW := row differs from the writes applied in order
MODEL_EXPECT_DRAIN_OTHER_HALF_STALL := $(MODEL_FAULT_ROW)
MODEL_EXPECT_FILL_WAITS_FOR_STORES := $(MODEL_FAULT_ROW)
MODEL_EXPECT_FILL_WRITE_AFTER_READ := $(MODEL_FAULT_ROW)
MODEL_EXPECT_FILL_READY_AT_WRITE := fl_ready high while a taken beat is not written
MODEL_EXPECT_EVICTION_WAITS_FOR_STORES := eviction beat lacks a store buffered to the line
MODEL_EXPECT_FILL_REREAD_ON_STORE := $(MODEL_FAULT_ROW)

.PHONY: model-faults
model-faults:
	@command -v rumur >/dev/null 2>&1 || { echo "model-faults: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model-faults: no C compiler (cc) found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)/faults
	@$(MODEL_SWITCH_OFF) \
	failed=""; \
	variant() { \
	  name=$$1; expect=$$2; shift 2; base=$(MODEL_BUILD)/faults/mou_rows_$$name; \
	  echo "model-faults: $$name: switched off$${1:+, with $$* also off}"; \
	  switch_off $(MODEL_ROWS) $$base.m $$name NORMALIZE "$$@" || { echo "model-faults: $$name: FAIL"; return 1; }; \
	  rumur --quiet --threads 1 --deadlock-detection stuck --output $$base.c $$base.m || return 1; \
	  cc -std=c11 -O2 -mcx16 -o $$base $$base.c -lpthread || return 1; \
	  timeout $(MODEL_LIMIT) $$base > $$base.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model-faults: $$name: FAIL, ran past $(MODEL_LIMIT) s"; return 1; fi; \
	  if grep -q "No error found" $$base.log; then echo "model-faults: $$name: FAIL, the model passes without the rule"; return 1; fi; \
	  if [ $$status -eq 0 ] || ! grep -q "failed: .*$$expect" $$base.log; then \
	    echo "model-faults: $$name: FAIL (exit $$status), expected \"$$expect\""; \
	    grep -m 2 -E "failed|violated|undefined|error" $$base.log | sed 's/^/    /'; return 1; \
	  fi; \
	  echo "model-faults: $$name: fails as expected after $$(grep -c '^Rule "cycle"' $$base.log) cycles, trace in $$base.log"; \
	}; \
	$(foreach fault,$(MODEL_FAULTS),variant $(fault) "$(MODEL_EXPECT_$(fault))" $(MODEL_ALSO_OFF_$(fault)) || failed="$$failed $(fault)";) \
	if [ -n "$$failed" ]; then echo "model-faults: failed:$$failed" >&2; exit 1; fi; \
	echo "model-faults: every variant fails with its check"
