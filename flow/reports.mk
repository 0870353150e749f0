# mou path group report

ifndef PNR
include tools/tools.mk
endif

# Session logs go through tee, so a failing session must fail the recipe.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

GROUPS_BUILD ?= build/mou
GROUPS_FINAL = $(GROUPS_BUILD)/final
GROUPS_REPORTS = $(GROUPS_BUILD)/reports
GROUPS_LOGS = $(GROUPS_BUILD)/logs
GROUPS_INPUTS = REPORT_DB=$(GROUPS_FINAL)/mou.odb REPORT_SPEF=$(GROUPS_FINAL)/mou.spef

.PHONY: report-groups report-groups-test

# Worst path of each group, setup at SS and hold at FF in both modes, one corner a session.
# The slow session of a mode must run before its fast one, which prints the mode's summary.
report-groups: $(GROUPS_FINAL)/mou.odb $(GROUPS_FINAL)/mou.spef
	@mkdir -p $(GROUPS_REPORTS) $(GROUPS_LOGS)
	rm -f $(GROUPS_REPORTS)/groups.rpt $(GROUPS_REPORTS)/groups_*
	for mode in func shift; do for corner in slow fast; do \
		MODE=$$mode CORNER=$$corner SDC=constraints/$$mode.sdc GROUPS_DIR=$(GROUPS_REPORTS) $(GROUPS_INPUTS) \
		$(PNR) flow/report_groups.tcl 2>&1 | tee $(GROUPS_LOGS)/report_groups_$${mode}_$$corner.log \
		| grep '^groups:' || exit 1; done; done
	@echo "report-groups: PASS, written $(GROUPS_REPORTS)/groups.rpt"

# The report must refuse a hit flip-flop pattern that matches no cell, and one whose cells no issue port reaches
report-groups-test: $(GROUPS_FINAL)/mou.odb $(GROUPS_FINAL)/mou.spef
	@mkdir -p $(GROUPS_LOGS)
	if MODE=func CORNER=slow SDC=constraints/func.sdc GROUPS_DIR=$(GROUPS_BUILD)/tests/groups $(GROUPS_INPUTS) \
		$(PNR) tests/cases/groups_no_hit_flops.tcl 2>&1 | tee $(GROUPS_LOGS)/report_groups_test.log; then \
		echo "report-groups-test: FAIL, the empty pattern passed"; exit 1; fi
	grep -q "groups: FAIL issue-to-hit, hit flip-flop pattern .* matches nothing" $(GROUPS_LOGS)/report_groups_test.log
	if MODE=func CORNER=slow SDC=constraints/func.sdc GROUPS_DIR=$(GROUPS_BUILD)/tests/groups $(GROUPS_INPUTS) \
		$(PNR) tests/cases/groups_unreached_flops.tcl 2>&1 | tee $(GROUPS_LOGS)/report_groups_unreached_test.log; then \
		echo "report-groups-test: FAIL, the unreached flip-flops passed"; exit 1; fi
	grep -q "groups: FAIL func setup issue-to-hit matches no timed path" $(GROUPS_LOGS)/report_groups_unreached_test.log
	@echo "report-groups-test: PASS, the report refused a pattern that matches nothing and one that no path reaches"
