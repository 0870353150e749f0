# Bench with strict macro read models

ifndef SIM_RUN
include tools/sim.mk
endif

XMODEL_DIR := build/xmodel
XMODEL_RUNS := workload store_every_bundle forward miss fill_evict commit_edge alias apb_map \
  reset_core reset_apb random
XMODEL_RUN_COUNT := 11

# Two runs at a time of two threads each keep the bench to four threads
XMODEL_PARALLEL := 2
XMODEL_SIM_THREADS := 2

# Run the base bench with file list $(1) in folder $(2), through the bench's own rules.
# REVISION and ARRAY_KB are set here, so that the base is run whatever the caller gave.
define xmodel_bench
$(MAKE) -f tb/bench.mk --no-print-directory test REVISION= ARRAY_KB=32 BENCH_FILES=$(1) BENCH_DIR=$(2) \
  RUNS="$(XMODEL_RUNS)" PARALLEL=$(XMODEL_PARALLEL) SIM_THREADS=$(XMODEL_SIM_THREADS)
endef

# Count the runs in folder $(1) whose log ends the run with BENCH PASS and whose result says passed.
# Leaves the count in passed and prints each run's result with the prefix $(2).
define xmodel_count
passed=0; \
for run in $(XMODEL_RUNS); do \
  if [ -f $(1)/sim/$$run.result ] && grep -q " passed in " $(1)/sim/$$run.result && \
    grep -qx "BENCH PASS" $(1)/sim/$$run.log; then \
    passed=$$((passed + 1)); echo "$(2): $$run passed"; \
  else \
    echo "$(2): $$run FAILED"; \
  fi; \
done
endef

.PHONY: xmodel-bench xmodel-model-test xmodel-bench-test

# Every run of the base on the unchanged RTL, with read data unknown after each edge without a read
xmodel-bench:
	@rm -rf $(XMODEL_DIR)/sim
	@echo "xmodel-bench: base RTL with the strict models, $(words $(XMODEL_RUNS)) runs"
	@$(call xmodel_bench,tests/xmodel.f,$(XMODEL_DIR)); status=$$?; \
	$(call xmodel_count,$(XMODEL_DIR),xmodel-bench); \
	if [ $$status -ne 0 ] || [ $$passed -ne $(XMODEL_RUN_COUNT) ]; then \
		echo "xmodel-bench: FAIL, $$passed of $(XMODEL_RUN_COUNT) runs passed (bench exit $$status)"; exit 1; \
	fi; \
	echo "xmodel-bench: PASS, $$passed of $(XMODEL_RUN_COUNT) runs passed"

# Each strict model must pass its self-test, and the project's holding models must fail it
XMODEL_MODEL_DIR := $(XMODEL_DIR)/model_test
XMODEL_MODEL_TB := tests/cases/xmodel_models_tb.sv
XMODEL_STRICT_MODELS := tests/models/fakeram_256x64_strict.v tests/models/fakeregfile_32x46_strict.v
XMODEL_LOCKED_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_32x46.v

xmodel-model-test:
	@mkdir -p $(XMODEL_MODEL_DIR)
	@echo "xmodel-model-test: strict models, log in $(XMODEL_MODEL_DIR)/strict.log"
	@$(SIM_RUN) $(XMODEL_MODEL_TB) $(XMODEL_STRICT_MODELS) $(SIM_TOP) xmodel_models_tb \
		> $(XMODEL_MODEL_DIR)/strict.log 2>&1; status=$$?; \
	grep "^model test" $(XMODEL_MODEL_DIR)/strict.log; \
	if [ $$status -ne 0 ] || ! grep -qx "MODEL TEST PASS" $(XMODEL_MODEL_DIR)/strict.log || \
		grep -q "FAIL" $(XMODEL_MODEL_DIR)/strict.log; then \
		echo "xmodel-model-test: FAIL, the strict models failed their self-test (exit $$status)"; exit 1; \
	fi
	@echo "xmodel-model-test: holding models, log in $(XMODEL_MODEL_DIR)/locked.log"
	@$(SIM_RUN) $(XMODEL_MODEL_TB) $(XMODEL_LOCKED_MODELS) $(SIM_TOP) xmodel_models_tb \
		> $(XMODEL_MODEL_DIR)/locked.log 2>&1; status=$$?; \
	grep "FAIL" $(XMODEL_MODEL_DIR)/locked.log; \
	if [ $$status -eq 0 ] || ! grep -q "^model test: ram: an idle edge leaves the read data unknown: FAIL" \
		$(XMODEL_MODEL_DIR)/locked.log || ! grep -q "^model test: regfile: an idle read edge leaves the read data unknown: FAIL" \
		$(XMODEL_MODEL_DIR)/locked.log; then \
		echo "xmodel-model-test: FAIL, the self-test did not refuse the holding models (exit $$status)"; exit 1; \
	fi
	@echo "xmodel-model-test: PASS, the strict models passed and the holding models failed at the idle edges"

# A copy of the RTL whose load slot 0 takes its row from the macro a cycle after the read.
# The strict models must fail the bench on load data. The holding models are run beside
# them for comparison, and their result does not decide the test.
XMODEL_LATE := $(XMODEL_DIR)/late_load

xmodel-bench-test:
	@rm -rf $(XMODEL_LATE)
	python3 tests/cases/xmodel_late_load.py rtl $(XMODEL_LATE)/rtl
	sed 's|^-f rtl/files.f$$|-f $(XMODEL_LATE)/rtl/files.f|' tests/xmodel.f > $(XMODEL_LATE)/strict.f
	sed 's|^-f rtl/files.f$$|-f $(XMODEL_LATE)/rtl/files.f|' tb/files.f > $(XMODEL_LATE)/locked.f
	grep -qx -- "-f $(XMODEL_LATE)/rtl/files.f" $(XMODEL_LATE)/strict.f
	grep -qx -- "-f $(XMODEL_LATE)/rtl/files.f" $(XMODEL_LATE)/locked.f
	@echo "xmodel-bench-test: late load with the strict models"
	@$(call xmodel_bench,$(XMODEL_LATE)/strict.f,$(XMODEL_LATE)/strict); status=$$?; \
	$(call xmodel_count,$(XMODEL_LATE)/strict,xmodel-bench-test strict); \
	ran=$$(ls $(XMODEL_LATE)/strict/sim/*.result 2>/dev/null | wc -l); \
	load_errors=$$(cat $(XMODEL_LATE)/strict/sim/*.log | grep -c "^ERROR .*: ld0_data "); \
	if [ $$status -eq 0 ] || [ $$passed -eq $(words $(XMODEL_RUNS)) ]; then \
		echo "xmodel-bench-test: FAIL, the late load passed the bench with the strict models"; exit 1; \
	fi; \
	if [ $$ran -ne $(words $(XMODEL_RUNS)) ] || [ $$load_errors -eq 0 ]; then \
		echo "xmodel-bench-test: FAIL, $$ran runs ran and $$load_errors ld0_data errors were reported"; exit 1; \
	fi; \
	echo "xmodel-bench-test: strict models, $$passed of $$ran runs passed, $$load_errors ld0_data errors"
	@echo "xmodel-bench-test: late load with the holding models, for comparison"
	@$(call xmodel_bench,$(XMODEL_LATE)/locked.f,$(XMODEL_LATE)/locked) > $(XMODEL_LATE)/locked.log 2>&1; \
	$(call xmodel_count,$(XMODEL_LATE)/locked,xmodel-bench-test holding); \
	echo "xmodel-bench-test: holding models, $$passed of $(words $(XMODEL_RUNS)) runs passed"; \
	only=""; \
	for run in $(XMODEL_RUNS); do \
		if grep -q " passed in " $(XMODEL_LATE)/locked/sim/$$run.result 2>/dev/null && \
			! grep -q " passed in " $(XMODEL_LATE)/strict/sim/$$run.result; then only="$$only $$run"; fi; \
	done; \
	echo "xmodel-bench-test: runs that only the strict models fail:$${only:- none}"
	@echo "xmodel-bench-test: PASS, the strict models failed the late load on its load data"
