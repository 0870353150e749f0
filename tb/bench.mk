# Testbench runs

include tools/sim.mk

RUNS := workload store_every_bundle forward miss fill_evict commit_edge alias apb_map \
  reset_core reset_apb random
PERIOD_NS := 1.176
PARALLEL := 4

BENCH_DIR := build/tb
BENCH_FILES := tb/files.f
BENCH_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.sv) rtl/files.f tb/files.f

SIM_OUT := $(BENCH_DIR)/sim
VERILATOR_OUT := $(BENCH_DIR)/verilator
VERILATOR_BINARY := $(VERILATOR_OUT)/Vmou_tb

# A run passes when it exits cleanly and its last line is BENCH PASS. Verilator
# ends with report lines of its own that start with a dash, so those are skipped.
define judge
if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(1).log | tail -n 1)" = "BENCH PASS" ] && \
  ! grep -q "BENCH FAIL" $(1).log; \
then result=passed; else result=failed; fi; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$end - $$start }"); \
printf '%-20s %s in %s s\n' $* $$result $$seconds | tee $(1).result
endef

define summary
@cat $(1)/*.result | awk '{ if ($$2 == "passed") passed++; else failed++ } \
END { printf "%d passed, %d failed\n", passed, failed; exit failed > 0 }'
endef

.PHONY: test test-verilator sim-runs verilator-runs

test:
	@mkdir -p $(SIM_OUT)
	@rm -f $(SIM_OUT)/*.result
	@echo "simulator: $(words $(RUNS)) runs, $(PARALLEL) at a time"
	@$(MAKE) -f tb/bench.mk --no-print-directory -j $(PARALLEL) sim-runs
	$(call summary,$(SIM_OUT))

sim-runs: $(RUNS:%=$(SIM_OUT)/%.result)

$(SIM_OUT)/%.result: FORCE
	@start=$$(date +%s.%N); \
	$(SIM_RUN) $(SIM_FILES) $(BENCH_FILES) $(SIM_TOP) mou_tb +test=$* +period_ns=$(PERIOD_NS) \
	  > $(SIM_OUT)/$*.log 2> $(SIM_OUT)/$*.err; status=$$?; \
	end=$$(date +%s.%N); \
	$(call judge,$(SIM_OUT)/$*)

test-verilator: $(VERILATOR_BINARY)
	@mkdir -p $(VERILATOR_OUT)/runs
	@rm -f $(VERILATOR_OUT)/runs/*.result
	@echo "verilator: $(words $(RUNS)) runs, $(PARALLEL) at a time"
	@$(MAKE) -f tb/bench.mk --no-print-directory -j $(PARALLEL) verilator-runs
	$(call summary,$(VERILATOR_OUT)/runs)

verilator-runs: $(RUNS:%=$(VERILATOR_OUT)/runs/%.result)

$(VERILATOR_OUT)/runs/%.result: $(VERILATOR_BINARY) FORCE
	@start=$$(date +%s.%N); \
	$(VERILATOR_BINARY) $(VERILATOR_RUN_FLAGS) +test=$* +period_ns=$(PERIOD_NS) \
	  > $(VERILATOR_OUT)/runs/$*.log 2> $(VERILATOR_OUT)/runs/$*.err; status=$$?; \
	end=$$(date +%s.%N); \
	$(call judge,$(VERILATOR_OUT)/runs/$*)

$(VERILATOR_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(VERILATOR_OUT)
	@echo "verilator: building the bench"
	@$(VERILATOR_BUILD) $(VERILATOR_TOP) mou_tb $(VERILATOR_DIR) $(VERILATOR_OUT) \
	  $(VERILATOR_FILES) $(BENCH_FILES) > $(VERILATOR_OUT)/build.log 2>&1 \
	  || { tail -n 20 $(VERILATOR_OUT)/build.log; exit 1; }

FORCE:
