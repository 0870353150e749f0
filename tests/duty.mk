# Macro enable duty and power breakdown

# DUTY_ROOT is a folder with rtl/, tb/ and model/ to simulate instead of the work tree, such as
# an exported commit. DUTY_ACTIVITY adds a comparison with a sign-off run's activity.
DUTY_DIR ?= build/duty
DUTY_ROOT ?= .
DUTY_ACTIVITY ?=
DUTY_PLUSARGS ?= $(call run_plusargs,workload)
DUTY_MONITOR := $(abspath tests/enable_duty.sv)

POWER_RUN ?= $(SIGNOFF_OUT)/mou
POWER_DIR ?= build/power_breakdown/$(notdir $(POWER_RUN))

.PHONY: lp-duty lp-duty-test power-breakdown power-breakdown-test

# Run the workload with the monitor bound into the macro wrappers, then judge the run and tabulate
lp-duty:
	@mkdir -p $(DUTY_DIR)
	@echo "lp-duty: workload with the enable monitor, sources in $(DUTY_ROOT)"
	@start=$$(date +%s.%N); \
	( cd $(DUTY_ROOT) && $(SIM_RUN) $(SIM_FILES) $(BENCH_FILES) $(DUTY_MONITOR) $(SIM_TOP) mou_tb \
	  $(DUTY_PLUSARGS) +period_ns=$(PERIOD_NS) ) > $(DUTY_DIR)/workload.log 2> $(DUTY_DIR)/workload.err; status=$$?; \
	echo "lp-duty: simulation exited with $$status in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
	python3 tests/duty_table.py --log $(DUTY_DIR)/workload.log --status $$status --out $(DUTY_DIR) \
	  $(if $(DUTY_ACTIVITY),--activity $(DUTY_ACTIVITY))

# Each case must fail with its own message: a failing run, a run without the measuring window, and a
# log with one port's line taken out
lp-duty-test: lp-duty
	@mkdir -p $(DUTY_DIR)/tests
	@echo "lp-duty-test: a test that the bench does not know"
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory lp-duty DUTY_DIR=$(DUTY_DIR)/tests/unknown DUTY_ACTIVITY= \
	  DUTY_PLUSARGS=+test=no_such_test > $(DUTY_DIR)/tests/unknown.log 2>&1; then \
	  echo "lp-duty-test: FAIL, the failing run passed"; exit 1; fi
	@grep -q "lp-duty: FAIL the simulation exited with 1" $(DUTY_DIR)/tests/unknown.log
	@echo "lp-duty-test: a run without the measuring window"
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory lp-duty DUTY_DIR=$(DUTY_DIR)/tests/forward DUTY_ACTIVITY= \
	  DUTY_PLUSARGS=+test=forward > $(DUTY_DIR)/tests/forward.log 2>&1; then \
	  echo "lp-duty-test: FAIL, the run without a window passed"; exit 1; fi
	@grep -q "lp-duty: FAIL the bench printed no FIGURE workload_start_ns" $(DUTY_DIR)/tests/forward.log
	@echo "lp-duty-test: a log without one data macro's line"
	@sed -f tests/cases/duty_missing_port.sed $(DUTY_DIR)/workload.log > $(DUTY_DIR)/tests/missing_port.log
	@if python3 tests/duty_table.py --log $(DUTY_DIR)/tests/missing_port.log --status 0 \
	  --out $(DUTY_DIR)/tests/missing_port > $(DUTY_DIR)/tests/missing_port.out 2>&1; then \
	  echo "lp-duty-test: FAIL, the log without a port passed"; exit 1; fi
	@grep -q "lp-duty: FAIL 1 of 28 ports were not counted: u_array.g_bank\[2\].g_way\[1\].u_ram.u_macro clk" \
	  $(DUTY_DIR)/tests/missing_port.out
	@echo "lp-duty-test: PASS, the failing run, the run without a window and the missing port were refused"

# Power of a sign-off run by group, with its macro clock pins
power-breakdown:
	python3 flow/power_breakdown.py $(POWER_RUN) $(POWER_DIR)

# A power table with a line cut short, and a run whose power_mw is not the sum of its parts, must fail
power-breakdown-test:
	@mkdir -p $(POWER_DIR)/tests
	@for case in short_line total_off; do \
	  echo "power-breakdown-test: $$case"; \
	  python3 tests/cases/power_run_broken.py $(POWER_RUN) $(POWER_DIR)/tests/$$case $$case || exit 1; \
	  if python3 flow/power_breakdown.py --config signoff/mou.toml $(POWER_DIR)/tests/$$case \
	    $(POWER_DIR)/tests/$$case/out > $(POWER_DIR)/tests/$$case.log 2>&1; then \
	    echo "power-breakdown-test: FAIL, $$case passed"; exit 1; fi; \
	done
	@grep -q "power_breakdown: FAIL .*instances.tsv line 1001 has 5 fields" $(POWER_DIR)/tests/short_line.log
	@grep -q "power_breakdown: FAIL power_mw: .* mW here, .* mW in the run" $(POWER_DIR)/tests/total_off.log
	@echo "power-breakdown-test: PASS, the short line and the wrong total were refused"
