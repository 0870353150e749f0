# Memory-ordering unit

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tb/bench.mk
include model/model.mk
include tests/netlist.mk
include eco/eco.mk
include flow/reports.mk
include flow/views.mk

SIGNOFF_CONFIG ?= signoff/mou.toml
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS)
SIGNOFF_OUT := build/signoff

.PHONY: check signoff signoff-layout bench-signoff k64-bench-signoff early own-checks grade-checks compact-checks floorplan-slot-test

# Bench, mutants and the locked files, as sign-off judges them
bench-signoff:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench

# The same for each change-order revision, on its patched copy of the sources
bench-signoff-%: eco-sources-%
	signoff run signoff/$*.toml -j $(TOOL_THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench_$*

# The 64 KB derivative's bench and mutants, as sign-off judges them, in a folder of their own
k64-bench-signoff:
	signoff run signoff/mou_64k.toml -j $(TOOL_THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench_mou_64k

# Constraints and taps on the placed design
early: $(MOU_BUILD)/place.odb
	$(SIGNOFF) --early $(MOU_BUILD)/place.def --out $(SIGNOFF_OUT)/$(basename $(notdir $(SIGNOFF_CONFIG))).early

# Continuous integration: every step runs, and the summary line counts them
CHECK_STEPS := bench-signoff bench-signoff-mou_eco_a bench-signoff-mou_eco_b bench-signoff-mou_eco_a_metal place check-floorplan check-floorplan-test check-place-test \
	report-vt equiv equiv-test early grade-place grade-check-floorplan grade-report-vt grade-early \
	compact-place compact-check-floorplan compact-report-vt compact-early \
	k64-bench-signoff k64-mutants base-mutants k64-place k64-check-floorplan k64-report-vt k64-equiv k64-early

check:
	@passed=0; failed=0; failures=""; \
	for step in $(CHECK_STEPS); do \
		echo "check: $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "check: $$step passed"; \
		else \
			failed=$$((failed + 1)); failures="$$failures $$step"; echo "check: $$step FAILED"; \
		fi; \
	done; \
	[ -z "$$failures" ] || echo "check: failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The project's own checks on the final layout, and those of the speed grade on its own
own-checks: report-clock report-clock-test report-vt report-vt-final report-vt-test report-spares report-spares-test report-ir-test check-floorplan \
	scan-shift scan-shift-test reset-x reset-x-test grade-checks compact-checks k64-checks

grade-checks: $(MOU_FINAL)/mou.def
	$(MAKE) --no-print-directory report-clock report-vt report-vt-final report-spares check-floorplan scan-shift reset-x \
		equiv-final $(GRADE_950)

# The derivative's own checks on its own final layout, the spare report's failing case among them
compact-checks: $(MOU_FINAL)/mou.def
	$(MAKE) --no-print-directory report-clock report-vt report-vt-final report-spares report-spares-test check-floorplan \
		floorplan-slot-test scan-shift reset-x equiv-final $(COMPACT)

# The derivative's floorplan must refuse a slot smaller than its netlist needs at its starting utilization
# ('make compact-floorplan-slot-test')
floorplan-slot-test: $(MOU_BUILD)/synth/mou.v
	@mkdir -p $(MOU_BUILD)/tests $(MOU_LOGS)
	if NETLIST=$< SDC=$(MOU_SDC) RESULTS_DIR=$(MOU_BUILD)/tests FLOW_SETTINGS=tests/cases/compact_small_slot.tcl \
		$(PNR) flow/floorplan_compact.tcl 2>&1 | tee $(MOU_LOGS)/floorplan_slot_test.log; then \
		echo "floorplan-slot-test: FAIL, the small slot passed"; exit 1; fi
	grep -q "floorplan: the netlist needs a core of 30450 um2 at 55%, the slot allows 30000 um2" $(MOU_LOGS)/floorplan_slot_test.log
	@echo "floorplan-slot-test: PASS, the floorplan refused a slot of 30,000 um2"

# Sign-off configuration of each revision and of the speed grade
REVISIONS := mou mou_eco_a mou_eco_b mou_eco_a_metal mou_950 mou_compact mou_64k

# Run the command on every revision, and fail at the end if any failed
define signoff_each
	@failed=""; for revision in $(REVISIONS); do \
		echo "signoff: $$revision"; \
		signoff run signoff/$$revision.toml -j $(TOOL_THREADS) $(1) --out $(SIGNOFF_OUT)/$${revision}$(2) \
			|| failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi
endef

.PHONY: layouts views-all signoff-release doc-picture doc-picture-950 doc-picture-compact

# The README's picture of the base layout, drawn from its final DEF
doc-picture: final
	IMAGE_DEF=$(MOU_FINAL)/mou.def IMAGE_PNG=doc/images/mou_layout.png IMAGE_WIDTH=900 \
		$(VIEWER) flow/image.tcl 2>&1 | tee $(MOU_LOGS)/doc_picture.log

# The picture of the speed grade's layout, drawn from its final DEF
doc-picture-950: grade-final
	IMAGE_DEF=build/mou_950/final/mou.def IMAGE_PNG=doc/images/mou_950_layout.png IMAGE_WIDTH=900 \
		$(VIEWER) flow/image.tcl 2>&1 | tee build/mou_950/logs/doc_picture.log

# The picture of the compact derivative's layout, drawn from its final DEF
doc-picture-compact: compact-final
	IMAGE_DEF=build/mou_compact/final/mou.def IMAGE_PNG=doc/images/mou_compact_layout.png IMAGE_WIDTH=900 \
		$(VIEWER) flow/image.tcl 2>&1 | tee build/mou_compact/logs/doc_picture.log

# Every revision to GDS: the base through the flow, then A, B and A on metal alone as scripted stages on it,
# and the speed grade and the two derivatives through the flow
layouts: final eco-final grade-final compact-final k64-final

views-all: layouts
	$(MAKE) --no-print-directory views views-check
	$(MAKE) --no-print-directory views views-check REVISION=mou_eco_a
	$(MAKE) --no-print-directory views views-check REVISION=mou_eco_b
	$(MAKE) --no-print-directory views views-check REVISION=mou_eco_a_metal
	$(MAKE) --no-print-directory views views-check REVISION=mou_950 VIEWS_SDC_func=constraints/func_950.sdc \
		VIEWS_SDC_shift=constraints/shift_950.sdc
	$(MAKE) --no-print-directory views views-check REVISION=mou_compact
	$(MAKE) --no-print-directory k64-views k64-views-check REVISION=mou_64k VIEWS_SDC_func=constraints/func_64k.sdc \
		VIEWS_SDC_shift=constraints/shift_64k.sdc

# Full sign-off from a clean checkout: every revision to GDS with its views, the own checks of
# each, then the command on each configuration
signoff: layouts views-all own-checks eco-checks eco-proof-test check-frozen-test gds-layers-test model-deep
	$(call signoff_each,,)

# The release bars of each configuration, on layouts that have passed
signoff-release: layouts views-all own-checks eco-checks eco-proof-test check-frozen-test gds-layers-test
	$(call signoff_each,--release,_release)

# The 950 MHz speed grade (specification, Speed grade): the same flow and scripts in a build folder of its own,
# with its constraints and its settings read after the base's, and the base's pins. 'make grade-TARGET' runs
# TARGET for it.
GRADE_950 := MOU_BUILD=build/mou_950 MOU_SDC=constraints/func_950.sdc MOU_SETTINGS=flow/settings_950.tcl \
	MOU_FLOORPLAN_INPUTS=build/mou/final/mou.def NETLIST_SIM_DIR=build/mou_950/netlist_sim \
	SIGNOFF_CONFIG=signoff/mou_950.toml GROUPS_BUILD=build/mou_950 GROUPS_SDC_func=constraints/func_950.sdc \
	MOU_SDC_SHIFT=constraints/shift_950.sdc GROUPS_SDC_shift=constraints/shift_950.sdc

# The grade's floorplan takes the base's pins, so the base's layout comes first
grade-%: $(MOU_FINAL)/mou.def
	$(MAKE) --no-print-directory $* $(GRADE_950)

# The compact derivative (specification, Compact derivative): its own outline, floorplan script and settings,
# read after the base's, in a build folder of its own, with the base's constraints and the base's pins.
# 'make compact-TARGET' runs TARGET for it.
COMPACT := MOU_BUILD=build/mou_compact MOU_SETTINGS=flow/settings_compact.tcl \
	MOU_FLOORPLAN_SCRIPT=flow/floorplan_compact.tcl MOU_FLOORPLAN_INPUTS=build/mou/final/mou.def \
	NETLIST_SIM_DIR=build/mou_compact/netlist_sim SIGNOFF_CONFIG=signoff/mou_compact.toml GROUPS_BUILD=build/mou_compact

# The derivative's floorplan takes the base's pins, so the base's layout comes first
compact-%: $(MOU_FINAL)/mou.def
	$(MAKE) --no-print-directory $* $(COMPACT)

# The 64 KB derivative (specification, 64 KB derivative): its own RTL configuration, macros, outline,
# floorplan script and settings, read after the base's, in a build folder of its own, with the base's
# constraints on its own macros and the base's pin order. 'make k64-TARGET' runs TARGET for it, and
# K64_BUILD and K64_SETTINGS give a floorplan trial its own folder and settings.
K64_BUILD ?= build/mou_64k
K64_SETTINGS ?= flow/settings_64k.tcl
K64 := MOU_BUILD=$(K64_BUILD) MOU_FILE_LIST=rtl/files_64k.f MOU_SDC=constraints/func_64k.sdc \
	MOU_SDC_SHIFT=constraints/shift_64k.sdc MOU_SETTINGS=$(K64_SETTINGS) \
	MOU_FLOORPLAN_SCRIPT=flow/floorplan_64k.tcl MOU_FLOORPLAN_INPUTS=build/mou/final/mou.def \
	MOU_MACROS="fakeram_256x128 fakeregfile_32x46" \
	NETLIST_SIM_DIR=$(K64_BUILD)/netlist_sim NETLIST_SIM_MACROS="tb/models/fakeram_256x128.v tb/models/fakeregfile_32x46.v" NETLIST_SIM_SIZE=tests/array_64k.f \
	SIGNOFF_CONFIG=signoff/mou_64k.toml GROUPS_BUILD=$(K64_BUILD) GROUPS_SDC_func=constraints/func_64k.sdc \
	GROUPS_SDC_shift=constraints/shift_64k.sdc

# The derivative's floorplan takes the base's pin order, so the base's layout must exist first. It is
# an order-only input, so that the derivative's stages follow their own inputs and not the base's date.
k64-%: | $(MOU_FINAL)/mou.def
	$(MAKE) --no-print-directory $* $(K64)

.PHONY: k64-checks floorplan-broken-test doc-picture-64k

# The picture of the derivative's layout, drawn from its final DEF
doc-picture-64k: k64-final
	FLOW_SETTINGS=$(K64_SETTINGS) IMAGE_DEF=$(K64_BUILD)/final/mou.def IMAGE_PNG=doc/images/mou_64k_layout.png IMAGE_WIDTH=900 \
		$(VIEWER) flow/image.tcl 2>&1 | tee $(K64_BUILD)/logs/doc_picture.log

# The derivative's own checks on its own final layout, each run whatever the others give
k64-checks: | $(MOU_FINAL)/mou.def
	$(MAKE) --no-print-directory --keep-going check-floorplan floorplan-broken-test report-clock report-vt report-vt-final \
		report-spares scan-shift reset-x equiv-final $(K64)

# The derivative's floorplan check must refuse a core narrowed by 10 um and fl_valid on the south edge,
# and then two swapped pairs of north pins: the new index bits and two of the base's pins
# ('make k64-floorplan-broken-test')
floorplan-broken-test: $(MOU_BUILD)/place.odb
	@mkdir -p $(MOU_BUILD)/tests $(MOU_LOGS)
	SOURCE_DB=$< BROKEN_DB=$(MOU_BUILD)/tests/floorplan_broken.odb $(PNR) tests/cases/k64_floorplan_broken.tcl
	if CHECK_DB=$(MOU_BUILD)/tests/floorplan_broken.odb NETLIST=$(MOU_BUILD)/synth/mou.v \
		$(PNR) flow/check_floorplan.tcl 2>&1 | tee $(MOU_LOGS)/floorplan_broken_test.log; then \
		echo "floorplan-broken-test: FAIL, the broken floorplan passed"; exit 1; fi
	grep -q "check: MISS core width is -10.000 um from 2.0 times its height" $(MOU_LOGS)/floorplan_broken_test.log
	grep -q "check: MISS fl_valid is on the bottom edge, not the top" $(MOU_LOGS)/floorplan_broken_test.log
	SOURCE_DB=$< BROKEN_DB=$(MOU_BUILD)/tests/pins_swapped.odb $(PNR) tests/cases/k64_pins_swapped.tcl
	if CHECK_DB=$(MOU_BUILD)/tests/pins_swapped.odb NETLIST=$(MOU_BUILD)/synth/mou.v \
		$(PNR) flow/check_floorplan.tcl 2>&1 | tee $(MOU_LOGS)/pins_swapped_test.log; then \
		echo "floorplan-broken-test: FAIL, the swapped pins passed"; exit 1; fi
	grep -q "check: MISS fl_index\[7\] is not beside fl_index\[6\] on the top edge" $(MOU_LOGS)/pins_swapped_test.log
	grep -q "check: MISS ev_req_index\[7\] is not beside ev_req_index\[6\] on the top edge" $(MOU_LOGS)/pins_swapped_test.log
	grep -q "check: MISS the top edge departs from the base's pin order at pin .*: ev_data\[8\], where the base has fl_data\[49\]" \
		$(MOU_LOGS)/pins_swapped_test.log
	@echo "floorplan-broken-test: PASS, the check refused the narrowed core, fl_valid on the south edge and the swapped north pins"
