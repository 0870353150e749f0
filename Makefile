# Memory-ordering unit

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tb/bench.mk
include tests/duty.mk
include tests/xmodel.mk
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

# Continuous integration: every step runs, and the summary line counts them. The base's layout is built
# first, since the other levels take its pins, and then four lanes of steps run side by side, each step
# with CHECK_THREADS threads. Each lane's log is in build/check.
CHECK_THREADS := 4
CHECK_LANE_base := place check-floorplan check-floorplan-test check-place-test report-vt equiv equiv-test early \
	bench-signoff
CHECK_LANE_revisions := bench-signoff-mou_eco_a bench-signoff-mou_eco_b bench-signoff-mou_eco_a_metal
CHECK_LANE_grades := grade-place grade-check-floorplan grade-report-vt grade-early compact-place compact-check-floorplan \
	compact-report-vt compact-early k64-mutants base-mutants k64-bench-signoff
CHECK_LANE_derivatives := k64-place k64-check-floorplan k64-report-vt k64-equiv k64-early \
	lp-place lp-check-floorplan lp-equiv lp-early lp-bench xmodel-bench lp-bench-signoff
CHECK_LANES := base revisions grades derivatives
CHECK_STEPS := $(foreach lane,$(CHECK_LANES),$(CHECK_LANE_$(lane)))

check:
	@echo "check: the base's layout, which the other levels' floorplans read"
	$(MAKE) --no-print-directory final TOOL_THREADS=$(CHECK_THREADS)
	CHECK_MAKE_ARGS="TOOL_THREADS=$(CHECK_THREADS)" tests/run_checks.sh build/check \
		$(foreach lane,$(CHECK_LANES),"$(lane): $(CHECK_LANE_$(lane))")

# The project's own checks on the final layout, and those of the speed grade on its own
own-checks: report-clock report-clock-test report-vt report-vt-final report-vt-test report-spares report-spares-test report-ir-test check-floorplan \
	scan-shift scan-shift-test reset-x reset-x-test grade-checks compact-checks k64-checks lp-checks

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

# Sign-off configuration of each revision and of the speed grade, and the low-power revision's drop at SS
REVISIONS := mou mou_eco_a mou_eco_b mou_eco_a_metal mou_950 mou_compact mou_64k mou_lp mou_lp_ss

# Run the command on every revision, and fail at the end if any failed
define signoff_each
	@failed=""; for revision in $(REVISIONS); do \
		echo "signoff: $$revision"; \
		signoff run signoff/$$revision.toml -j $(TOOL_THREADS) $(1) --out $(SIGNOFF_OUT)/$${revision}$(2) \
			|| failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi
endef

.PHONY: layouts views-all signoff-release doc-picture doc-picture-950 doc-picture-compact doc-picture-lp

# The README's picture of the base layout, drawn from its final DEF
doc-picture: final
	IMAGE_DEF=$(MOU_FINAL)/mou.def IMAGE_PNG=doc/images/mou_layout.png IMAGE_WIDTH=900 \
		$(VIEWER) flow/image.tcl 2>&1 | tee $(MOU_LOGS)/doc_picture.log

# The picture of the speed grade's layout, drawn from its final DEF
doc-picture-950: grade-final
	IMAGE_DEF=build/mou_950/final/mou.def IMAGE_PNG=doc/images/mou_950_layout.png IMAGE_WIDTH=900 \
		$(VIEWER) flow/image.tcl 2>&1 | tee build/mou_950/logs/doc_picture.log

# The picture of the low-power revision's layout, drawn from its final DEF
doc-picture-lp: lp-final
	IMAGE_DEF=build/mou_lp/final/mou.def IMAGE_PNG=doc/images/mou_lp_layout.png IMAGE_WIDTH=900 \
		$(VIEWER) flow/image.tcl 2>&1 | tee build/mou_lp/logs/doc_picture.log

# The picture of the compact derivative's layout, drawn from its final DEF
doc-picture-compact: compact-final
	IMAGE_DEF=build/mou_compact/final/mou.def IMAGE_PNG=doc/images/mou_compact_layout.png IMAGE_WIDTH=900 \
		$(VIEWER) flow/image.tcl 2>&1 | tee build/mou_compact/logs/doc_picture.log

# Every revision to GDS: the base through the flow, then A, B and A on metal alone as scripted stages on it,
# and the speed grade, the two derivatives and the low-power revision through the flow
layouts: final eco-final grade-final compact-final k64-final lp-final | prerequisites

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
	$(MAKE) --no-print-directory views views-check REVISION=mou_lp

# Full sign-off from a clean checkout: every revision to GDS with its views, the own checks of
# each, then the command on each configuration
signoff: prerequisites layouts views-all own-checks eco-checks eco-proof-test check-frozen-test gds-layers-test model-deep
	$(call signoff_each,,)

# The release bars of each configuration, on layouts that have passed
signoff-release: prerequisites layouts views-all own-checks eco-checks eco-proof-test check-frozen-test gds-layers-test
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

# The low-power revision (specification, Low-power revision): the base's RTL with MOU_LOW_POWER defined,
# the base's floorplan, constraints and pins, and the macro clocks gated in the tree. 'make lp-TARGET' runs
# TARGET for it, and LP_BUILD and LP_SETTINGS give a trial its own folder and settings. The base's layout is
# an order-only input, as for the 64 KB derivative.
LP_BUILD ?= build/mou_lp
LP_SETTINGS ?= flow/settings_lp.tcl
LP := MOU_BUILD=$(LP_BUILD) MOU_FILE_LIST=rtl/files_lp.f MOU_SETTINGS=$(LP_SETTINGS) \
	MOU_FLOORPLAN_INPUTS=build/mou/final/mou.def NETLIST_SIM_DIR=$(LP_BUILD)/netlist_sim \
	SIGNOFF_CONFIG=signoff/mou_lp.toml GROUPS_BUILD=$(LP_BUILD)

lp-%: | $(MOU_FINAL)/mou.def
	$(MAKE) --no-print-directory $* $(LP)

.PHONY: lp-bench lp-bench-signoff lp-checks macro-clock-slew-test lp-measures lp-duty-revision lp-gate-activity lp-gate-activity-test

# The base's bench on the revision's RTL. The bench's make knows no such level and would run nothing, so the
# file lists and the runs are given here, and every run of the base's list must have run and passed.
LP_BENCH_RUNS := $(RUNS)
LP_BENCH_DIR := build/mou_lp/tb

lp-bench:
	rm -rf $(LP_BENCH_DIR)/sim
	$(MAKE) -f tb/bench.mk --no-print-directory test REVISION= ARRAY_KB=32 BENCH_RTL_FILES=rtl/files_lp.f \
		BENCH_FILES=tests/files_lp.f BENCH_DIR=$(LP_BENCH_DIR) RUNS="$(LP_BENCH_RUNS)"
	@ran=$$(ls $(LP_BENCH_DIR)/sim/*.result 2>/dev/null | wc -l); \
	passed=$$(cat $(LP_BENCH_DIR)/sim/*.result 2>/dev/null | awk '$$2 == "passed"' | wc -l); \
	echo "lp-bench: $$passed of $(words $(LP_BENCH_RUNS)) runs passed, $$ran ran"; \
	[ $$ran -eq $(words $(LP_BENCH_RUNS)) ] && [ $$passed -eq $(words $(LP_BENCH_RUNS)) ]

# The revision's own checks on its own final layout, each run whatever the others give. The gate check reads
# the revision's sign-off run, so it runs after that.
lp-checks: | $(MOU_FINAL)/mou.def
	@failed=0; \
	$(MAKE) --no-print-directory --keep-going check-floorplan report-clock report-macro-clock report-vt report-vt-final \
		report-spares scan-shift reset-x equiv-final MACRO_CLOCK_SLEW_LIMIT=60 $(LP) || failed=1; \
	$(MAKE) --no-print-directory --keep-going lp-gate-activity lp-gate-activity-test macro-clock-slew-test || failed=1; \
	if [ $$failed = 1 ]; then echo "lp-checks: FAIL"; exit 1; fi; echo "lp-checks: PASS"

# The 60 ps limit at TT on the macro clock pins must fail on the base's layout, whose buffers beside the
# register leaves drive long wires to two data macros and whose store-data pins share a buffer
macro-clock-slew-test: $(MOU_FINAL)/mou.def
	@mkdir -p $(MOU_LOGS)
	if $(MAKE) --no-print-directory report-macro-clock MACRO_CLOCK_SLEW_LIMIT=60 > $(MOU_LOGS)/macro_clock_slew_test.log 2>&1; then \
		echo "macro-clock-slew-test: FAIL, the base's macro clock pins passed"; exit 1; fi
	grep "macro clock: MISS" $(MOU_LOGS)/macro_clock_slew_test.log
	@echo "macro-clock-slew-test: PASS, the limit refused the base's layout"

# The enable duty of each macro port on the workload, from the revision's RTL, and the sign-off's power step
# alone on the final layout, in a folder of its own
LP_DUTY_DIR := build/mou_lp/duty
LP_POWER_RUN := build/mou_lp/power_run

$(LP_POWER_RUN)/power/instances.tsv: build/mou_lp/final/mou.def signoff/mou_lp.toml designs/mou_lp.json
	signoff run signoff/mou_lp.toml -j $(TOOL_THREADS) --only power --out $(LP_POWER_RUN) > build/mou_lp/logs/power_run.log 2>&1 \
		|| { tail -20 build/mou_lp/logs/power_run.log; exit 1; }

lp-duty-revision:
	$(MAKE) --no-print-directory lp-duty BENCH_FILES=tests/files_lp.f DUTY_DIR=$(LP_DUTY_DIR)

# Each of the 28 gated macro clock pins in the sign-off's activity and power files must follow its enable's duty
lp-gate-activity: lp-duty-revision $(LP_POWER_RUN)/power/instances.tsv
	python3 flow/check_gate_activity.py $(LP_POWER_RUN) $(LP_DUTY_DIR)/duty.csv | tee build/mou_lp/logs/gate_activity.log

# The check must fail on a copy of the final layout whose gate of one data macro has its enable tied high,
# run through the sign-off's power step alone
LP_GATE_OPEN := build/mou_lp/tests/gate_open

lp-gate-activity-test: lp-duty-revision
	@mkdir -p $(LP_GATE_OPEN)
	SOURCE_DB=build/mou_lp/final/mou.odb BROKEN_DEF=$(LP_GATE_OPEN)/mou.def $(PNR) tests/cases/lp_gate_open.tcl \
		2>&1 | tee $(LP_GATE_OPEN)/edit.log
	sed -e 's|^def = .*|def = "$(LP_GATE_OPEN)/mou.def"|' signoff/mou_lp.toml > $(LP_GATE_OPEN)/mou_lp.toml
	signoff run $(LP_GATE_OPEN)/mou_lp.toml -j $(TOOL_THREADS) --only power --out $(LP_GATE_OPEN)/signoff \
		> $(LP_GATE_OPEN)/signoff.log 2>&1 || { tail -20 $(LP_GATE_OPEN)/signoff.log; exit 1; }
	if python3 flow/check_gate_activity.py $(LP_GATE_OPEN)/signoff $(LP_DUTY_DIR)/duty.csv > $(LP_GATE_OPEN)/check.log 2>&1; then \
		echo "lp-gate-activity-test: FAIL, the open gate passed"; exit 1; fi
	grep "MISS" $(LP_GATE_OPEN)/check.log
	grep -q "MISS u_array.g_bank\[1\].g_way\[2\].u_ram.u_macro.clk has edges in 1.0000 of cycles" $(LP_GATE_OPEN)/check.log
	@echo "lp-gate-activity-test: PASS, the gate with its enable tied high was found"

# What each kind of gate saves on the sign-off's power: the power step alone on copies of the final layout
# with that kind's enables tied high ('make lp-measures', for the run record)
LP_MEASURES := data:u_array.*.u_clock_gate.u_icg write:*.u_write_gate.u_icg \
	load_read:u_store_data.g_copy?[01]?.*.u_read_gate.u_icg drain_read:u_store_data.g_copy?2?.*.u_read_gate.u_icg

lp-measures:
	@for measure in $(LP_MEASURES); do kind=$${measure%%:*}; folder=build/mou_lp/tests/open_$$kind; mkdir -p $$folder; \
		GATE_PATTERN="$${measure#*:}" SOURCE_DB=build/mou_lp/final/mou.odb BROKEN_DEF=$$folder/mou.def \
			$(PNR) tests/cases/lp_gate_open.tcl > $$folder/edit.log 2>&1 || exit 1; \
		sed -e "s|^def = .*|def = \"$$folder/mou.def\"|" signoff/mou_lp.toml > $$folder/mou_lp.toml; \
		signoff run $$folder/mou_lp.toml -j $(TOOL_THREADS) --only power --out $$folder/signoff > $$folder/signoff.log 2>&1 || exit 1; \
		echo "lp-measures: $$kind held open, $$(grep -c 'enable tied high' $$folder/edit.log) gates, $$(grep -o 'power_mw=[0-9.]*' $$folder/signoff.log)"; \
	done

# The revision's bench and mutants, as sign-off judges them, in a folder of their own
lp-bench-signoff:
	signoff run signoff/mou_lp.toml -j $(TOOL_THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench_mou_lp

.PHONY: k64-checks floorplan-broken-test doc-picture-64k

# The picture of the derivative's layout, drawn from its final DEF without wires, which would hide its macros and rows
doc-picture-64k: k64-final
	IMAGE_PLACEMENT=1 FLOW_SETTINGS=$(K64_SETTINGS) IMAGE_DEF=$(K64_BUILD)/final/mou.def IMAGE_PNG=doc/images/mou_64k_layout.png IMAGE_WIDTH=900 \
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
	grep -q -E "check: MISS the top edge departs from the base's pin order at pin .*: (ev_data\[8\], where the base has fl_data\[49\]|fl_data\[49\], where the base has ev_data\[8\])" \
		$(MOU_LOGS)/pins_swapped_test.log
	@echo "floorplan-broken-test: PASS, the check refused the narrowed core, fl_valid on the south edge and the swapped north pins"
