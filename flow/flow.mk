# mou flow rules: synthesis, floorplan, placement, clock tree, routing and the final layout

ifndef PNR
include tools/tools.mk
endif

# Stage logs go through tee, so a failing tool must fail the recipe.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

MOU_BUILD ?= build/mou
MOU_FILE_LIST ?= rtl/files.f
MOU_SDC ?= constraints/func.sdc
MOU_SDC_SHIFT ?= constraints/shift.sdc
# A speed grade's settings, read by the layout stages after the base's (specification, Speed grade)
MOU_SETTINGS ?=
export FLOW_SETTINGS := $(MOU_SETTINGS)
MOU_LOGS := $(MOU_BUILD)/logs
MOU_STAMPS := $(MOU_BUILD)/stamps
VIEWER := QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_init -no_splash -exit

# Sources named in the file list, with paths from the root or from the list's folder
MOU_RTL := $(foreach source,$(shell sed -e 's|//.*||' -e 's|#.*||' $(MOU_FILE_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]'),\
	$(firstword $(wildcard $(source) $(dir $(MOU_FILE_LIST))$(source)) $(source)))
MOU_FLOW_COMMON := flow/settings.tcl $(MOU_SETTINGS) flow/libraries.tcl $(MOU_SDC)
MOU_FINAL := $(MOU_BUILD)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# A stamp holds the sums of a stage's inputs and is rewritten only when they change,
# so stages follow content, not dates.
# Each make writes its own scratch sum, so that makes side by side can check one stamp.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: FORCE synth floorplan place place-picture report-hold report-vt report-vt-final report-vt-test report-spares report-spares-test check-floorplan check-floorplan-test check-place-test \
	cts route route-global route-trial report-macro-clock final final-picture report-clock report-clock-test check-final-test

$(MOU_STAMPS)/synth.sha: $(MOU_FILE_LIST) $(MOU_RTL) $(SYNTH_SCRIPT) $(MOU_SDC) FORCE
	$(update_stamp)

$(MOU_BUILD)/synth/mou.v: $(MOU_STAMPS)/synth.sha
	@mkdir -p $(MOU_LOGS) $(@D)
	time $(SYNTH) $(SYNTH_SCRIPT) $(@D) $(MOU_FILE_LIST) $(MOU_SDC) $(TOOL_THREADS) 2>&1 | tee $(MOU_LOGS)/synth.log

# A level's own further inputs of its floorplan, such as a layout whose pins it takes, and its own
# floorplan script where its outline is not the base's
MOU_FLOORPLAN_INPUTS ?=
MOU_FLOORPLAN_SCRIPT ?= flow/floorplan.tcl

$(MOU_STAMPS)/floorplan.sha: $(MOU_BUILD)/synth/mou.v $(MOU_FLOORPLAN_SCRIPT) flow/scan_swap.tcl $(MOU_FLOORPLAN_INPUTS) $(MOU_FLOW_COMMON) FORCE
	$(update_stamp)

$(MOU_BUILD)/floorplan.odb: $(MOU_STAMPS)/floorplan.sha
	@mkdir -p $(MOU_LOGS)
	time NETLIST=$(MOU_BUILD)/synth/mou.v SDC=$(MOU_SDC) RESULTS_DIR=$(MOU_BUILD) \
		$(PNR) $(MOU_FLOORPLAN_SCRIPT) 2>&1 | tee $(MOU_LOGS)/floorplan.log

$(MOU_STAMPS)/place.sha: $(MOU_BUILD)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_query.tcl flow/report_paths.tcl \
		$(MOU_FLOW_COMMON) FORCE
	$(update_stamp)

$(MOU_BUILD)/place.odb: $(MOU_STAMPS)/place.sha
	time SDC=$(MOU_SDC) RESULTS_DIR=$(MOU_BUILD) $(PNR) flow/place.tcl 2>&1 | tee $(MOU_LOGS)/place.log

$(MOU_STAMPS)/picture.sha: $(MOU_BUILD)/place.odb flow/image.tcl FORCE
	$(update_stamp)

$(MOU_BUILD)/place.png: $(MOU_STAMPS)/picture.sha
	IMAGE_DEF=$(MOU_BUILD)/place.def IMAGE_PNG=$@ $(VIEWER) flow/image.tcl 2>&1 | tee $(MOU_LOGS)/picture.log

$(MOU_STAMPS)/cts.sha: $(MOU_BUILD)/place.odb flow/cts.tcl flow/corners.tcl $(MOU_FLOW_COMMON) FORCE
	$(update_stamp)

$(MOU_BUILD)/cts.odb: $(MOU_STAMPS)/cts.sha
	time SDC=$(MOU_SDC) RESULTS_DIR=$(MOU_BUILD) $(PNR) flow/cts.tcl 2>&1 | tee $(MOU_LOGS)/cts.log

$(MOU_STAMPS)/route.sha: $(MOU_BUILD)/cts.odb flow/route.tcl flow/issue_compare.tcl flow/corners.tcl $(PNR_HOOKS) $(MOU_FLOW_COMMON) FORCE
	$(update_stamp)

$(MOU_BUILD)/route.odb: $(MOU_STAMPS)/route.sha
	time SDC=$(MOU_SDC) RESULTS_DIR=$(MOU_BUILD) ROUTER_HOOKS=$(PNR_HOOKS) \
		$(PNR) flow/route.tcl 2>&1 | tee $(MOU_LOGS)/route.log

$(MOU_STAMPS)/finish.sha: $(MOU_BUILD)/route.odb flow/finish.tcl flow/check_final.tcl flow/settings.tcl $(MOU_SETTINGS) FORCE
	$(update_stamp)

$(MOU_FINAL)/mou.def: $(MOU_STAMPS)/finish.sha
	time RESULTS_DIR=$(MOU_BUILD) $(PNR) flow/finish.tcl 2>&1 | tee $(MOU_LOGS)/finish.log

# The macros have no layout in the platform and stay black boxes in the GDS. A level with other macros
# names them, data array first.
MOU_MACROS ?= fakeram_256x64 fakeregfile_32x46

$(MOU_STAMPS)/stream.sha: $(MOU_FINAL)/mou.def flow/stream_gds.py FORCE
	$(update_stamp)

# Stream a final DEF to GDS: arguments DEF, GDS, log
stream_gds = $(KLAYOUT_PYTHON) flow/stream_gds.py --def $(1) --top mou --out $(2) \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --black-box 'fake(ram|regfile)_.*' \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MOU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	--gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) 2>&1 | tee $(3)

$(MOU_FINAL)/mou.gds: $(MOU_STAMPS)/stream.sha
	$(call stream_gds,$(MOU_FINAL)/mou.def,$@,$(MOU_LOGS)/stream.log)

$(MOU_STAMPS)/final_picture.sha: $(MOU_FINAL)/mou.def flow/image.tcl FORCE
	$(update_stamp)

$(MOU_BUILD)/final.png: $(MOU_STAMPS)/final_picture.sha
	IMAGE_DEF=$(MOU_FINAL)/mou.def IMAGE_PNG=$@ $(VIEWER) flow/image.tcl 2>&1 | tee $(MOU_LOGS)/final_picture.log

synth: $(MOU_BUILD)/synth/mou.v
floorplan: $(MOU_BUILD)/floorplan.odb
place: $(MOU_BUILD)/place.odb
place-picture: $(MOU_BUILD)/place.png
cts: $(MOU_BUILD)/cts.odb
route: $(MOU_BUILD)/route.odb
final: $(MOU_FINAL)/mou.def $(MOU_FINAL)/mou.gds
final-picture: $(MOU_BUILD)/final.png

# Global route and its repair alone, to judge a change before detailed routing
route-global: $(MOU_BUILD)/cts.odb
	ROUTE_GLOBAL_ONLY=1 SDC=$(MOU_SDC) RESULTS_DIR=$(MOU_BUILD) ROUTER_HOOKS=$(PNR_HOOKS) \
		$(PNR) flow/route.tcl 2>&1 | tee $(MOU_LOGS)/route_global.log

# Global route of the placement or of the tree, to judge a floorplan before detailed routing: usage by
# layer, the edges over the router's adjusted capacity as a map, usage by region and the worst path of
# each group ('make route-trial TRIAL_STAGE=place')
TRIAL_STAGE ?= cts
TRIAL_REPORTS = $(MOU_BUILD)/reports/trial_$(TRIAL_STAGE)
TRIAL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MOU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

route-trial: $(MOU_BUILD)/$(TRIAL_STAGE).odb
	TRIAL_STAGE=$(TRIAL_STAGE) SDC=$(MOU_SDC) RESULTS_DIR=$(MOU_BUILD) ROUTER_HOOKS=$(PNR_HOOKS) \
		$(PNR) flow/route_trial.tcl 2>&1 | tee $(MOU_LOGS)/route_trial_$(TRIAL_STAGE).log | grep '^trial:\|GRT-90\|GRT-0096' -A12
	python3 flow/congestion_map.py --report $(TRIAL_REPORTS)/congestion.rpt --def $(MOU_BUILD)/$(TRIAL_STAGE).def \
		--lef $(TRIAL_LEFS) --png $(TRIAL_REPORTS)/congestion.png
	python3 flow/area_table.py --def $(MOU_BUILD)/$(TRIAL_STAGE).def --lef $(TRIAL_LEFS) --data-macro $(firstword $(MOU_MACROS)) \
		--guides $(TRIAL_REPORTS)/guides.txt --csv $(TRIAL_REPORTS)/regions.csv

# Arrival and slew at the macro clock pins against the registers at SS, TT and FF, and the hold buffers of
# each pin channel, on the final layout or on the tree ('make report-macro-clock MACRO_CLOCK_STAGE=cts')
MACRO_CLOCK_STAGE ?= final
MACRO_CLOCK_INPUTS = $(if $(filter final,$(MACRO_CLOCK_STAGE)),REPORT_DB=$(MOU_FINAL)/mou.odb REPORT_SPEF=$(MOU_FINAL)/mou.spef,\
	REPORT_DB=$(MOU_BUILD)/$(MACRO_CLOCK_STAGE).odb REPORT_SPEF=)

# MACRO_CLOCK_SLEW_LIMIT, in ps, holds every macro clock pin to that slew at TT
MACRO_CLOCK_SLEW_LIMIT ?=

report-macro-clock: $(if $(filter final,$(MACRO_CLOCK_STAGE)),$(MOU_FINAL)/mou.def,$(MOU_BUILD)/$(MACRO_CLOCK_STAGE).odb)
	for corner in slow typical fast; do \
		CORNER=$$corner SDC=$(MOU_SDC) $(MACRO_CLOCK_INPUTS) MACRO_CLOCK_SLEW_LIMIT=$$([ $$corner = typical ] && echo $(MACRO_CLOCK_SLEW_LIMIT)) \
		$(PNR) flow/report_macro_clock.tcl 2>&1 \
		| tee $(MOU_LOGS)/report_macro_clock_$(MACRO_CLOCK_STAGE)_$$corner.log | grep '^macro clock:' || exit 1; done

# Insertion delay, port-register spread and clock slew of the final layout, in both modes at both corners
report-clock: $(MOU_FINAL)/mou.def
	@failed=0; for mode in func shift; do for corner in slow fast; do \
		MODE=$$mode CORNER=$$corner SDC=$$(if [ $$mode = func ]; then echo $(MOU_SDC); else echo $(MOU_SDC_SHIFT); fi) \
		REPORT_DB=$(MOU_FINAL)/mou.odb \
		REPORT_SPEF=$(MOU_FINAL)/mou.spef $(PNR) flow/report_clock.tcl 2>&1 | tee $(MOU_LOGS)/report_clock_$${mode}_$$corner.log \
		| grep '^clock:' || failed=1; done; done; \
	if [ $$failed = 1 ]; then echo "report-clock: FAIL"; exit 1; else echo "report-clock: PASS"; fi

# The clock report must refuse an insertion limit and a clock-path slew limit below the tree's
report-clock-test: $(MOU_FINAL)/mou.def
	if MODE=func CORNER=slow SDC=$(MOU_SDC) REPORT_DB=$(MOU_FINAL)/mou.odb REPORT_SPEF=$(MOU_FINAL)/mou.spef \
		$(PNR) tests/cases/clock_limit_low.tcl 2>&1 | tee $(MOU_LOGS)/report_clock_test.log; then \
		echo "report-clock-test: FAIL, the low insertion limit passed"; exit 1; fi
	grep -q "clock: FAIL func slow clk insertion .* is over 100.0 ps" $(MOU_LOGS)/report_clock_test.log
	if MODE=func CORNER=slow SDC=tests/cases/clock_slew_tight.sdc REPORT_DB=$(MOU_FINAL)/mou.odb \
		REPORT_SPEF=$(MOU_FINAL)/mou.spef $(PNR) flow/report_clock.tcl 2>&1 | tee $(MOU_LOGS)/report_clock_slew_test.log; then \
		echo "report-clock-test: FAIL, the tight slew limit passed"; exit 1; fi
	grep -q "clock: FAIL func slow .* clock network pins over the slew limit of 20 ps" $(MOU_LOGS)/report_clock_slew_test.log
	@echo "report-clock-test: PASS, the report refused an insertion limit of 100 ps and a slew limit of 20 ps"

report-vt: $(MOU_BUILD)/place.odb
	REPORT_DB=$< $(PNR) flow/report_vt.tcl 2>&1 | tee $(MOU_LOGS)/report_vt.log

# Hold buffers by count, area and leakage, and the worst hold in the functional mode, at SS and FF
report-hold: $(MOU_FINAL)/mou.def
	@mkdir -p $(MOU_LOGS)
	@for corner in slow fast; do CORNER=$$corner SDC=$(MOU_SDC) REPORT_DB=$(MOU_FINAL)/mou.odb \
		REPORT_SPEF=$(MOU_FINAL)/mou.spef $(PNR) flow/report_hold.tcl 2>&1 | tee $(MOU_LOGS)/report_hold_$$corner.log \
		| grep '^hold:' || exit 1; done

# The same shares on the final netlist, with the tree, the repairs and the spares
report-vt-final: $(MOU_FINAL)/mou.def
	REPORT_DB=$(MOU_FINAL)/mou.odb $(PNR) flow/report_vt.tcl 2>&1 | tee $(MOU_LOGS)/report_vt_final.log

# The report must refuse a share over its limit: the final netlist against a limit of 10%
report-vt-test: $(MOU_FINAL)/mou.def
	if VT_SLVT_LIMIT=10 REPORT_DB=$(MOU_FINAL)/mou.odb $(PNR) flow/report_vt.tcl 2>&1 | tee $(MOU_LOGS)/report_vt_test.log; then \
		echo "report-vt-test: FAIL, the limit of 10% passed"; exit 1; fi
	grep -q "vt: FAIL SLVT .* is over the limit of 10.0%" $(MOU_LOGS)/report_vt_test.log
	@echo "report-vt-test: PASS, the report refused an SLVT limit of 10%"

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

# The final stage's own check must refuse a layout with missing fill and an open supply pin
check-final-test: $(MOU_FINAL)/mou.def
	if SOURCE_DB=$(MOU_FINAL)/mou.odb $(PNR) tests/cases/final_broken.tcl 2>&1 | tee $(MOU_LOGS)/check_final_test.log; then \
		echo "check-final-test: FAIL, the broken layout passed"; exit 1; fi
	grep -q "finish: FAIL rows hold" $(MOU_LOGS)/check_final_test.log
	grep -q "finish: FAIL .*/VDD is on no POWER net" $(MOU_LOGS)/check_final_test.log
	@echo "check-final-test: PASS, the broken layout was refused for its fill and its supply"

# Spare cells: kinds, counts, ties and spacing on the final layout
report-spares: $(MOU_FINAL)/mou.def
	REPORT_DB=$(MOU_FINAL)/mou.odb $(PNR) flow/report_spares.tcl 2>&1 | tee $(MOU_LOGS)/report_spares.log

# The spare report must refuse a layout without AO32 spares and without its first island
report-spares-test: $(MOU_FINAL)/mou.def
	@mkdir -p $(MOU_BUILD)/tests
	SOURCE_DB=$(MOU_FINAL)/mou.odb BROKEN_DB=$(MOU_BUILD)/tests/spares_broken.odb $(PNR) tests/cases/spares_broken.tcl
	if REPORT_DB=$(MOU_BUILD)/tests/spares_broken.odb $(PNR) flow/report_spares.tcl 2>&1 \
		| tee $(MOU_LOGS)/report_spares_test.log; then \
		echo "report-spares-test: FAIL, the broken layout passed"; exit 1; fi
	grep -q "spares: FAIL no free spare of kind AO32" $(MOU_LOGS)/report_spares_test.log
	grep -q "spares: FAIL a cell of alias_trap is .* um from the nearest" $(MOU_LOGS)/report_spares_test.log
	@echo "report-spares-test: PASS, the missing kind and the missing island were refused"
