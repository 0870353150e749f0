# mou path group report

ifndef PNR
include tools/tools.mk
endif

# Session logs go through tee, so a failing session must fail the recipe.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

GROUPS_BUILD ?= build/mou
GROUPS_FINAL = $(GROUPS_BUILD)/final
GROUPS_REPORTS ?= $(GROUPS_BUILD)/reports
GROUPS_SDC_func ?= constraints/func.sdc
GROUPS_SDC_shift ?= constraints/shift.sdc
GROUPS_LOGS = $(GROUPS_BUILD)/logs
GROUPS_INPUTS = REPORT_DB=$(GROUPS_FINAL)/mou.odb REPORT_SPEF=$(GROUPS_FINAL)/mou.spef

.PHONY: report-groups report-groups-test

# Worst path of each group, setup at SS and hold at FF in both modes, one corner a session.
# The slow session of a mode must run before its fast one, which prints the mode's summary.
report-groups: $(GROUPS_FINAL)/mou.odb $(GROUPS_FINAL)/mou.spef
	@mkdir -p $(GROUPS_REPORTS) $(GROUPS_LOGS)
	rm -f $(GROUPS_REPORTS)/groups.rpt $(GROUPS_REPORTS)/groups_*
	for pair in func:$(GROUPS_SDC_func) shift:$(GROUPS_SDC_shift); do mode=$${pair%%:*}; sdc=$${pair#*:}; \
		for corner in slow fast; do \
		MODE=$$mode CORNER=$$corner SDC=$$sdc GROUPS_DIR=$(GROUPS_REPORTS) $(GROUPS_INPUTS) \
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

# GDS layers that differ between two layouts, named from the platform's layer map
LAYERS_BUILD ?= build/mou
BASE_GDS ?= $(LAYERS_BUILD)/final/mou.gds
REVISED_GDS ?=
ALLOW ?=
REPORT ?= $(LAYERS_BUILD)/reports/gds_layers.rpt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LAYERS = $(KLAYOUT_PYTHON) flow/gds_layers.py --top mou --threads $(TOOL_THREADS) \
	--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# Layers that a metal-only revision may change: the routing metals and vias above the cells' M1
LAYERS_METAL := V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9

.PHONY: gds-layers gds-layers-test

gds-layers: $(BASE_GDS) $(REVISED_GDS)
	@test -n "$(REVISED_GDS)" || { echo "gds-layers: FAIL, REVISED_GDS names no layout"; exit 1; }
	@mkdir -p $(LAYERS_BUILD)/logs
	$(GDS_LAYERS) --base $(BASE_GDS) --revised $(REVISED_GDS) $(if $(ALLOW),--allow $(ALLOW)) --report $(REPORT) \
		2>&1 | tee $(LAYERS_BUILD)/logs/gds_layers.log

# The comparison must refuse a gate shape and a moved cell under the metal-only list, and pass the base against itself
gds-layers-test: $(LAYERS_BUILD)/final/mou.gds
	@mkdir -p $(LAYERS_BUILD)/tests $(LAYERS_BUILD)/logs
	$(KLAYOUT_PYTHON) tests/cases/gds_base_layer.py $< $(LAYERS_BUILD)/tests/gds_base_layer.gds
	if $(GDS_LAYERS) --base $< --revised $(LAYERS_BUILD)/tests/gds_base_layer.gds --allow $(LAYERS_METAL) \
		2>&1 | tee $(LAYERS_BUILD)/logs/gds_layers_test.log; then \
		echo "gds-layers-test: FAIL, the broken layout passed"; exit 1; fi
	grep -Eq "layers: FAIL Gate drawing 7/0 differs, .* ([1-9]|0\.0*[1-9])[0-9.e-]* um2 of it outside changed instances" \
		$(LAYERS_BUILD)/logs/gds_layers_test.log
	grep -q "layers: FAIL instance .* moved from .* outside the allow list" $(LAYERS_BUILD)/logs/gds_layers_test.log
	$(GDS_LAYERS) --base $< --revised $< --allow $(LAYERS_METAL) 2>&1 | tee $(LAYERS_BUILD)/logs/gds_layers_self.log
	grep -q "layers: PASS, no layer differs" $(LAYERS_BUILD)/logs/gds_layers_self.log
	@echo "gds-layers-test: PASS, the extra gate shape and the moved cell were refused, and the base matches itself"

# Worst points and a coarse map of a sign-off run's static drop, at the supply of its corner (SS: 0.63 V)
IR_DIR ?= build/signoff/mou_950/ir
IR_SUPPLY_V ?= 0.63

.PHONY: report-ir report-ir-test

report-ir:
	python3 flow/report_ir.py $(IR_DIR) $(IR_SUPPLY_V)

# The report must refuse a voltage file with a line that does not parse, and one that is missing
report-ir-test:
	@mkdir -p build/tests/ir_bad
	printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nFILL_1,VDD,M1,1.0,2.0,0.69\nFILL_2,VDD,M1,1.0,x,0.69\n' \
		> build/tests/ir_bad/VDD.voltage.csv
	rm -f build/tests/ir_bad/VSS.voltage.csv
	if python3 flow/report_ir.py build/tests/ir_bad 0.7 2>&1 | tee build/tests/ir_bad/report.log; then \
		echo "report-ir-test: FAIL, the broken voltage file passed"; exit 1; fi
	grep -q "ir: FAIL .*VDD.voltage.csv:3: does not parse" build/tests/ir_bad/report.log
	sed -i '$$d' build/tests/ir_bad/VDD.voltage.csv
	if python3 flow/report_ir.py build/tests/ir_bad 0.7 2>&1 | tee build/tests/ir_bad/report.log; then \
		echo "report-ir-test: FAIL, the missing VSS file passed"; exit 1; fi
	grep -q "ir: FAIL .*VSS.voltage.csv" build/tests/ir_bad/report.log
	@echo "report-ir-test: PASS, the report refused a line that does not parse and a missing file"
