# mou hand-off views of each revision

ifndef PNR
include tools/tools.mk
endif

# Logs go through tee, so a failing tool must fail the recipe.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The revision's build folder: the base's when REVISION is empty, else a revision's or the speed grade's
# (mou_950, with VIEWS_SDC_func set to the grade's constraints)
REVISION ?=
VIEWS_REVISION := $(or $(REVISION),mou)
VIEWS_BUILD := build/$(VIEWS_REVISION)
VIEWS_FINAL := $(VIEWS_BUILD)/final
VIEWS_DIR ?= $(VIEWS_BUILD)/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_CHECK := $(VIEWS_DIR)/check
VIEWS_CORNERS := SS TT FF
VIEWS_CHECK_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_SDC_func ?= constraints/func.sdc
VIEWS_SDC_shift ?= constraints/shift.sdc
VIEWS_MODEL_SDC := $(VIEWS_SDC_func)
VIEWS_FILES := mou.gds mou.lef $(foreach corner,$(VIEWS_CORNERS),mou_$(corner).lib) mou.v mou.spef \
	$(foreach mode,$(VIEWS_MODES),mou_$(mode).sdc)

.PHONY: views views-check views-test views-clock

# The database, netlist and parasitics come with the DEF, from the base's finishing stage or a
# revision's ECO stage. The views read them and never make them.
$(VIEWS_FINAL)/mou.odb $(VIEWS_FINAL)/mou.v $(VIEWS_FINAL)/mou.spef: $(VIEWS_FINAL)/mou.def ;

$(addprefix $(VIEWS_DIR)/,mou.gds mou.v mou.spef): $(VIEWS_DIR)/%: $(VIEWS_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mou.lef: $(VIEWS_FINAL)/mou.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEW=lef FINAL_DIR=$(VIEWS_FINAL) VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/lef.log

$(VIEWS_DIR)/mou_%.lib: $(VIEWS_FINAL)/mou.odb $(VIEWS_FINAL)/mou.spef flow/views.tcl flow/corners.tcl flow/settings.tcl \
		$(VIEWS_MODEL_SDC)
	@mkdir -p $(VIEWS_LOGS)
	VIEW=$* SDC=$(VIEWS_MODEL_SDC) FINAL_DIR=$(VIEWS_FINAL) VIEWS_DIR=$(VIEWS_DIR) \
		$(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/lib_$*.log

# A mode's constraints are written from the routed layout, read back without the sign-off budget procs, and
# handed off only when every port slack agrees with the source constraints
.SECONDEXPANSION:
$(VIEWS_DIR)/mou_%.sdc: $(VIEWS_FINAL)/mou.odb $(VIEWS_FINAL)/mou.spef $$(VIEWS_SDC_$$*) flow/handoff_sdc.tcl \
		flow/check_handoff_sdc.tcl flow/corners.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_CHECK)
	MODE=$* SDC=$(VIEWS_SDC_$*) FINAL_DIR=$(VIEWS_FINAL) HANDOFF=$(VIEWS_CHECK)/mou_$*.sdc \
		SLACKS=$(VIEWS_CHECK)/source_$*.slacks $(PNR) flow/handoff_sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc_$*.log
	MODE=$* FINAL_DIR=$(VIEWS_FINAL) HANDOFF=$(VIEWS_CHECK)/mou_$*.sdc SLACKS=$(VIEWS_CHECK)/source_$*.slacks \
		$(PNR) flow/check_handoff_sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc_check_$*.log
	cp $(VIEWS_CHECK)/mou_$*.sdc $@

$(VIEWS_DIR)/MANIFEST: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES) > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "views: $(words $(VIEWS_FILES)) files of $(VIEWS_REVISION) in $(VIEWS_DIR), sums in $@"

views: $(VIEWS_DIR)/MANIFEST

# Time corner $(1) flat and through model $(2) under the same budgets at the clock port, logging to $(3)
define model_check
CORNER=$(1) FINAL_DIR=$(VIEWS_FINAL) HANDOFF=$(VIEWS_DIR)/mou_func.sdc BUDGETS=$(VIEWS_CHECK)/budgets_func_$(1).sdc \
	$(PNR) flow/model_budgets.tcl 2>&1 | tee $(3) && \
CORNER=$(1) FINAL_DIR=$(VIEWS_FINAL) BUDGETS=$(VIEWS_CHECK)/budgets_func_$(1).sdc \
	FLAT_SLACKS=$(VIEWS_CHECK)/flat_$(1).slacks $(PNR) flow/check_model.tcl 2>&1 | tee -a $(3) && \
CORNER=$(1) FINAL_DIR=$(VIEWS_FINAL) BUDGETS=$(VIEWS_CHECK)/budgets_func_$(1).sdc \
	FLAT_SLACKS=$(VIEWS_CHECK)/flat_$(1).slacks MODEL=$(2) ABSTRACT=$(VIEWS_DIR)/mou.lef \
	WRAPPER=$(VIEWS_CHECK)/wrapper.v $(PNR) flow/check_model.tcl 2>&1 | tee -a $(3)
endef

VIEWS_CHECK_INPUTS := $(VIEWS_DIR)/mou_func.sdc $(VIEWS_DIR)/mou.lef $(VIEWS_FINAL)/mou.v \
	$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_DIR)/mou_$(corner).lib) flow/model_budgets.tcl flow/check_model.tcl

# Setup and hold of the models at the port paths and the resets, at each corner, against flat timing of the routed block
views-check: $(VIEWS_CHECK_INPUTS)
	@failed=0; for corner in $(VIEWS_CHECK_CORNERS); do \
		$(call model_check,$$corner,$(VIEWS_DIR)/mou_$$corner.lib,$(VIEWS_LOGS)/model_$$corner.log) || failed=1; \
	done; \
	for corner in $(VIEWS_CHECK_CORNERS); do grep '^model check:' $(VIEWS_LOGS)/model_$$corner.log; done; \
	if [ $$failed = 1 ]; then echo "views-check: FAIL $(VIEWS_REVISION)"; exit 1; else echo "views-check: PASS $(VIEWS_REVISION)"; fi

# The checks must refuse constraints that source the budget procs or move a budget, models of the wrong corner,
# a model whose APB outputs are 20 ps slow and one whose reset setup arcs are 20 ps slow
views-test: $(VIEWS_CHECK_INPUTS)
	if MODE=func FINAL_DIR=$(VIEWS_FINAL) HANDOFF=$(VIEWS_DIR)/mou_func.sdc BROKEN=$(VIEWS_CHECK)/broken_sourced.sdc \
		SLACKS=$(VIEWS_CHECK)/source_func.slacks $(PNR) tests/cases/handoff_sdc_sourced.tcl 2>&1 \
		| tee $(VIEWS_LOGS)/test_sdc_sourced.log; then \
		echo "views-test: FAIL, the constraints that source the budget procs passed"; exit 1; fi
	grep -q "handoff check: FAIL func line .* needs the sign-off budget procs: source /opt/signoff/sdc.tcl" $(VIEWS_LOGS)/test_sdc_sourced.log
	grep -q "handoff check: FAIL func the session holds the budget proc at_mean_arrival" $(VIEWS_LOGS)/test_sdc_sourced.log
	if MODE=func FINAL_DIR=$(VIEWS_FINAL) HANDOFF=$(VIEWS_DIR)/mou_func.sdc BROKEN=$(VIEWS_CHECK)/broken_budget.sdc \
		SLACKS=$(VIEWS_CHECK)/source_func.slacks $(PNR) tests/cases/handoff_sdc_budget.tcl 2>&1 \
		| tee $(VIEWS_LOGS)/test_sdc_budget.log; then \
		echo "views-test: FAIL, the constraints with a moved budget passed"; exit 1; fi
	grep -q "handoff check: FAIL func 1 port slacks differ .* is0_addr\[5\] setup" $(VIEWS_LOGS)/test_sdc_budget.log
	if $(call model_check,SS,$(VIEWS_DIR)/mou_FF.lib,$(VIEWS_LOGS)/test_model_corner.log); then \
		echo "views-test: FAIL, the FF model passed against the SS layout"; exit 1; fi
	grep -q "model check: FAIL SS" $(VIEWS_LOGS)/test_model_corner.log
	python3 tests/cases/model_slow_apb.py $(VIEWS_DIR)/mou_SS.lib $(VIEWS_CHECK)/broken_apb_SS.lib
	if $(call model_check,SS,$(VIEWS_CHECK)/broken_apb_SS.lib,$(VIEWS_LOGS)/test_model_apb.log); then \
		echo "views-test: FAIL, the model with slow APB outputs passed"; exit 1; fi
	grep -q "model check:   APB out .* setup .*  FAIL$$" $(VIEWS_LOGS)/test_model_apb.log
	grep -q "model check:   APB out .* hold .*  FAIL$$" $(VIEWS_LOGS)/test_model_apb.log
	grep -q "model check: FAIL SS, 2 of [0-9]* pairs" $(VIEWS_LOGS)/test_model_apb.log
	if $(call model_check,TT,$(VIEWS_DIR)/mou_SS.lib,$(VIEWS_LOGS)/test_model_tt_corner.log); then \
		echo "views-test: FAIL, the SS model passed against the TT layout"; exit 1; fi
	grep -q "model check: FAIL TT" $(VIEWS_LOGS)/test_model_tt_corner.log
	python3 tests/cases/model_slow_reset.py $(VIEWS_DIR)/mou_TT.lib $(VIEWS_CHECK)/broken_reset_TT.lib
	if $(call model_check,TT,$(VIEWS_CHECK)/broken_reset_TT.lib,$(VIEWS_LOGS)/test_model_reset.log); then \
		echo "views-test: FAIL, the model with slow reset arcs passed"; exit 1; fi
	grep -q "model check:   core reset in .* setup .*  FAIL$$" $(VIEWS_LOGS)/test_model_reset.log
	grep -q "model check:   APB reset in .* setup .*  FAIL$$" $(VIEWS_LOGS)/test_model_reset.log
	grep -q "model check: FAIL TT, 2 of [0-9]* pairs" $(VIEWS_LOGS)/test_model_reset.log
	@echo "views-test: PASS, the checks refused the sourced budget procs, the moved budget, the FF model at SS," \
		"the model with slow APB outputs, the SS model at TT and the TT model with slow reset arcs"

# Insertion delay and clock slew of the revision's layout, in both modes at both corners
views-clock: $(VIEWS_FINAL)/mou.odb $(VIEWS_FINAL)/mou.spef
	@mkdir -p $(VIEWS_LOGS)
	@failed=0; for mode in $(VIEWS_MODES); do for corner in slow fast; do \
		MODE=$$mode CORNER=$$corner SDC=$$(if [ $$mode = func ]; then echo $(VIEWS_SDC_func); else echo $(VIEWS_SDC_shift); fi) \
		REPORT_DB=$(VIEWS_FINAL)/mou.odb REPORT_SPEF=$(VIEWS_FINAL)/mou.spef $(PNR) flow/report_clock.tcl 2>&1 \
		| tee $(VIEWS_LOGS)/clock_$${mode}_$$corner.log | grep '^clock:' || failed=1; done; done; \
	if [ $$failed = 1 ]; then echo "views-clock: FAIL $(VIEWS_REVISION)"; exit 1; else echo "views-clock: PASS $(VIEWS_REVISION)"; fi
