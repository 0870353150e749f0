# Testbench runs

include tools/sim.mk

RUNS := workload store_every_bundle forward miss fill_evict commit_edge alias apb_map \
  reset_core reset_apb random
PERIOD_NS := 1.176
PARALLEL := 4

# Runs of each change-order revision, and the plusargs of a run that is not just +test=NAME
RUNS_mou_eco_a := $(RUNS)
RUNS_mou_eco_b := $(RUNS) store_every_bundle_16
PLUSARGS_store_every_bundle_16 := +test=store_every_bundle +drain_threshold=16
run_plusargs = $(or $(PLUSARGS_$(1)),+test=$(1))

# Stream runs of the performance measurement
PERF_RUNS := store_every_bundle
PERF_RUNS_mou_eco_b := store_every_bundle store_every_bundle_16

# REVISION names a change-order revision, whose patched copy the change-order rules build
REVISION :=
ifeq ($(REVISION),)
BENCH_DIR := build/tb
BENCH_ROOT := .
BENCH_DEPENDS :=
else
BENCH_DIR := build/$(REVISION)/tb
BENCH_ROOT := build/$(REVISION)/src
BENCH_DEPENDS := eco-sources-$(REVISION)
RUNS := $(RUNS_$(REVISION))
PERF_RUNS := $(or $(PERF_RUNS_$(REVISION)),$(PERF_RUNS))
endif

BENCH_FILES := $(BENCH_ROOT)/tb/files.f
BENCH_RTL_FILES := $(BENCH_ROOT)/rtl/files.f

BENCH_NAME := $(or $(REVISION),base)

# ARRAY_KB=64 runs the 64 KB derivative: its file list sets MOU_ARRAY_KB for the RTL and the bench
ARRAY_KB := 32
ifeq ($(ARRAY_KB),64)
ifneq ($(REVISION),)
$(error the 64 KB derivative has no change-order revisions)
endif
BENCH_NAME := mou_64k
BENCH_DIR := build/bench_64k/tb
BENCH_FILES := tb/files_64k.f
BENCH_RTL_FILES := rtl/files_64k.f
RUNS := $(RUNS) rows
PLUSARGS_rows := +test=rows +array_kb=64
else ifneq ($(ARRAY_KB),32)
$(error ARRAY_KB is $(ARRAY_KB), and the bench knows only 32 and 64)
endif

BENCH_SOURCES := $(wildcard $(addprefix $(BENCH_ROOT)/,rtl/*.sv tb/*.sv tb/models/*.v model/*.sv)) \
  $(BENCH_RTL_FILES) $(BENCH_FILES)

SIM_OUT := $(BENCH_DIR)/sim
VERILATOR_OUT := $(BENCH_DIR)/verilator
VERILATOR_BINARY := $(VERILATOR_OUT)/Vmou_tb
PERF_OUT := $(BENCH_DIR)/perf
PERF_TOP := mou_perf_tb
PERF_FILES := tb/perf/mou_perf_tb.sv

# A run passes when it exits cleanly and its last line is BENCH PASS. Verilator
# ends with report lines of its own that start with a dash, so those are skipped.
define judge
if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(1).log | tail -n 1)" = "BENCH PASS" ] && \
  ! grep -q "BENCH FAIL" $(1).log; \
then result=passed; else result=failed; fi; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$end - $$start }"); \
printf '%-22s %s in %s s\n' $* $$result $$seconds | tee $(1).result
endef

define summary
@cat $(1)/*.result | awk '{ if ($$2 == "passed") passed++; else failed++ } \
END { printf "%d passed, %d failed\n", passed, failed; exit failed > 0 }'
endef

.PHONY: test test-verilator sim-runs verilator-runs perf perf-runs

test: $(BENCH_DEPENDS)
	@mkdir -p $(SIM_OUT)
	@rm -f $(SIM_OUT)/*.result
	@echo "simulator: $(BENCH_NAME), $(words $(RUNS)) runs, $(PARALLEL) at a time"
	@$(MAKE) -f tb/bench.mk --no-print-directory -j $(PARALLEL) sim-runs
	$(call summary,$(SIM_OUT))

sim-runs: $(RUNS:%=$(SIM_OUT)/%.result)

$(SIM_OUT)/%.result: FORCE
	@start=$$(date +%s.%N); \
	$(SIM_RUN) $(SIM_FILES) $(BENCH_FILES) $(SIM_TOP) mou_tb $(call run_plusargs,$*) +period_ns=$(PERIOD_NS) \
	  > $(SIM_OUT)/$*.log 2> $(SIM_OUT)/$*.err; status=$$?; \
	end=$$(date +%s.%N); \
	$(call judge,$(SIM_OUT)/$*)

# The binary is made by a second make, which sees the revision's copy as it stands after the patches
test-verilator: $(BENCH_DEPENDS)
	@$(MAKE) -f tb/bench.mk --no-print-directory $(VERILATOR_BINARY)
	@mkdir -p $(VERILATOR_OUT)/runs
	@rm -f $(VERILATOR_OUT)/runs/*.result
	@echo "verilator: $(BENCH_NAME), $(words $(RUNS)) runs, $(PARALLEL) at a time"
	@$(MAKE) -f tb/bench.mk --no-print-directory -j $(PARALLEL) verilator-runs
	$(call summary,$(VERILATOR_OUT)/runs)

verilator-runs: $(RUNS:%=$(VERILATOR_OUT)/runs/%.result)

$(VERILATOR_OUT)/runs/%.result: $(VERILATOR_BINARY) FORCE
	@start=$$(date +%s.%N); \
	$(VERILATOR_BINARY) $(VERILATOR_RUN_FLAGS) $(call run_plusargs,$*) +period_ns=$(PERIOD_NS) \
	  > $(VERILATOR_OUT)/runs/$*.log 2> $(VERILATOR_OUT)/runs/$*.err; status=$$?; \
	end=$$(date +%s.%N); \
	$(call judge,$(VERILATOR_OUT)/runs/$*)

$(VERILATOR_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(VERILATOR_OUT)
	@echo "verilator: building the bench"
	@$(VERILATOR_BUILD) $(VERILATOR_TOP) mou_tb $(VERILATOR_DIR) $(VERILATOR_OUT) \
	  $(VERILATOR_FILES) $(BENCH_FILES) > $(VERILATOR_OUT)/build.log 2>&1 \
	  || { tail -n 20 $(VERILATOR_OUT)/build.log; exit 1; }

# Performance of the RTL on the stream runs, with a monitor that reads the store
# buffer inside the design, which the sign-off bench may not do
perf: $(BENCH_DEPENDS)
	@mkdir -p $(PERF_OUT)
	@rm -f $(PERF_OUT)/*.result
	@echo "perf: $(BENCH_NAME), $(words $(PERF_RUNS)) stream runs"
	@$(MAKE) -f tb/bench.mk --no-print-directory perf-runs
	$(call summary,$(PERF_OUT))

perf-runs: $(PERF_RUNS:%=$(PERF_OUT)/%.result)

$(PERF_OUT)/%.result: FORCE
	@start=$$(date +%s.%N); \
	$(SIM_RUN) $(SIM_FILES) $(BENCH_FILES) $(PERF_FILES) $(SIM_TOP) $(PERF_TOP) \
	  $(call run_plusargs,$*) +period_ns=$(PERIOD_NS) > $(PERF_OUT)/$*.log 2> $(PERF_OUT)/$*.err; status=$$?; \
	end=$$(date +%s.%N); \
	if ! grep -q '^PERF accesses_per_cycle' $(PERF_OUT)/$*.log; then status=1; fi; \
	$(call judge,$(PERF_OUT)/$*); \
	grep '^PERF' $(PERF_OUT)/$*.log | sed 's/^PERF /  /'

FORCE:

# Run the 64 KB derivative's bench targets here, because the top-level k64- pattern
# would first build the base's layout
.PHONY: k64-test k64-test-verilator k64-perf

k64-test k64-test-verilator k64-perf:
	@$(MAKE) -f tb/bench.mk --no-print-directory $(@:k64-%=%) ARRAY_KB=64

include tb/mutants_64k.mk
