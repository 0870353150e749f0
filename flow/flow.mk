# mou flow rules: synthesis, floorplan, placement

ifndef PNR
include tools/tools.mk
endif

# Stage logs go through tee, so a failing tool must fail the recipe.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

MOU_BUILD ?= build/mou
MOU_FILE_LIST ?= rtl/files.f
MOU_SDC := constraints/func.sdc
MOU_LOGS := $(MOU_BUILD)/logs
MOU_STAMPS := $(MOU_BUILD)/stamps
VIEWER := QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_init -no_splash -exit

# Sources named in the file list, with paths from the root or from the list's folder
MOU_RTL := $(foreach source,$(shell sed -e 's|//.*||' -e 's|#.*||' $(MOU_FILE_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]'),\
	$(firstword $(wildcard $(source) $(dir $(MOU_FILE_LIST))$(source)) $(source)))
MOU_FLOW_COMMON := flow/settings.tcl flow/libraries.tcl $(MOU_SDC)

# A stamp holds the sums of a stage's inputs and is rewritten only when they change,
# so stages follow content, not dates.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: FORCE synth floorplan place place-picture report-vt check-floorplan check-floorplan-test check-place-test

$(MOU_STAMPS)/synth.sha: $(MOU_FILE_LIST) $(MOU_RTL) $(SYNTH_SCRIPT) $(MOU_SDC) FORCE
	$(update_stamp)

$(MOU_BUILD)/synth/mou.v: $(MOU_STAMPS)/synth.sha
	@mkdir -p $(MOU_LOGS) $(@D)
	time $(SYNTH) $(SYNTH_SCRIPT) $(@D) $(MOU_FILE_LIST) $(MOU_SDC) $(TOOL_THREADS) 2>&1 | tee $(MOU_LOGS)/synth.log

$(MOU_STAMPS)/floorplan.sha: $(MOU_BUILD)/synth/mou.v flow/floorplan.tcl flow/scan_swap.tcl $(MOU_FLOW_COMMON) FORCE
	$(update_stamp)

$(MOU_BUILD)/floorplan.odb: $(MOU_STAMPS)/floorplan.sha
	@mkdir -p $(MOU_LOGS)
	time NETLIST=$(MOU_BUILD)/synth/mou.v SDC=$(MOU_SDC) RESULTS_DIR=$(MOU_BUILD) \
		$(PNR) flow/floorplan.tcl 2>&1 | tee $(MOU_LOGS)/floorplan.log

$(MOU_STAMPS)/place.sha: $(MOU_BUILD)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/report_paths.tcl \
		$(MOU_FLOW_COMMON) FORCE
	$(update_stamp)

$(MOU_BUILD)/place.odb: $(MOU_STAMPS)/place.sha
	time SDC=$(MOU_SDC) RESULTS_DIR=$(MOU_BUILD) $(PNR) flow/place.tcl 2>&1 | tee $(MOU_LOGS)/place.log

$(MOU_STAMPS)/picture.sha: $(MOU_BUILD)/place.odb flow/image.tcl FORCE
	$(update_stamp)

$(MOU_BUILD)/place.png: $(MOU_STAMPS)/picture.sha
	IMAGE_DEF=$(MOU_BUILD)/place.def IMAGE_PNG=$@ $(VIEWER) flow/image.tcl 2>&1 | tee $(MOU_LOGS)/picture.log

synth: $(MOU_BUILD)/synth/mou.v
floorplan: $(MOU_BUILD)/floorplan.odb
place: $(MOU_BUILD)/place.odb
place-picture: $(MOU_BUILD)/place.png

report-vt: $(MOU_BUILD)/place.odb
	REPORT_DB=$< $(PNR) flow/report_vt.tcl 2>&1 | tee $(MOU_LOGS)/report_vt.log

check-floorplan: $(MOU_BUILD)/place.odb
	CHECK_DB=$< NETLIST=$(MOU_BUILD)/synth/mou.v $(PNR) flow/check_floorplan.tcl 2>&1 | tee $(MOU_LOGS)/check_floorplan.log

# The check must fail on a floorplan that breaks the plan on purpose
check-floorplan-test: $(MOU_BUILD)/place.odb
	@mkdir -p $(MOU_BUILD)/tests
	SOURCE_DB=$< BROKEN_DB=$(MOU_BUILD)/tests/wrong_edge.odb $(PNR) tests/cases/floorplan_wrong_edge.tcl
	if CHECK_DB=$(MOU_BUILD)/tests/wrong_edge.odb NETLIST=$(MOU_BUILD)/synth/mou.v \
		$(PNR) flow/check_floorplan.tcl 2>&1 | tee $(MOU_LOGS)/check_floorplan_test.log; then \
		echo "check-floorplan-test: FAIL, the broken floorplan passed"; exit 1; \
	else echo "check-floorplan-test: PASS, the broken floorplan was refused"; fi

# The place stage's own check must refuse a design with overlapping macros and an open supply
check-place-test: $(MOU_BUILD)/place.odb
	if SOURCE_DB=$< SDC=$(MOU_SDC) $(PNR) tests/cases/place_broken.tcl 2>&1 | tee $(MOU_LOGS)/check_place_test.log; then \
		echo "check-place-test: FAIL, the broken design passed"; exit 1; fi
	grep -q "place: FAIL macros .* overlap" $(MOU_LOGS)/check_place_test.log
	grep -q "place: FAIL .* is on no POWER net" $(MOU_LOGS)/check_place_test.log
	@echo "check-place-test: PASS, the broken design was refused for its macros and its supply"
