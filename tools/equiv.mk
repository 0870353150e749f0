# mou equivalence checks

ifndef MOU_SDC
include flow/flow.mk
endif

EQUIV := eqcheck
EQUIV_REFERENCE := gatesyn ref
EQUIV_TOP := mou
EQUIV_CLOCKS := clk pclk
EQUIV_BUDGET_S := 1200
EQUIV_BUDGET_GB := 16
EQUIV_DIR := $(MOU_BUILD)/equiv

# Libraries at SS, every Vt, and the macros of both array sizes, which are compared at their pins.
# The reference reads the array size from the file list's define, as synthesis does.
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,\
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeregfile_32x46.lib

# The chains drive scan_out in the placed netlist, where the RTL ties it low. Tap cells have
# neither pins nor a Liberty model, and the copy for the checker leaves them out.
EQUIV_SCAN_PORTS := scan_out
EQUIV_PINLESS_CELLS := TAPCELL_ASAP7_75t_R

comma := ,
empty :=
space := $(empty) $(empty)
equiv_quoted = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

.PHONY: equiv equiv-synth equiv-final equiv-test

# The reference follows the RTL by content
$(EQUIV_DIR)/reference.sha: $(MOU_FILE_LIST) $(MOU_RTL) FORCE
	$(update_stamp)

$(EQUIV_DIR)/reference/placed.v: $(EQUIV_DIR)/reference.sha
	@mkdir -p $(@D)
	$(EQUIV_REFERENCE) --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(TOOL_THREADS) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) --findings $@.findings -o $@ -f $(MOU_FILE_LIST)

$(EQUIV_DIR)/reference/synth.v: $(EQUIV_DIR)/reference.sha
	@mkdir -p $(@D)
	$(EQUIV_REFERENCE) --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(TOOL_THREADS) \
		--findings $@.findings -o $@ -f $(MOU_FILE_LIST)

# Netlists, each with the reference that fits it
$(EQUIV_DIR)/placed/inputs/netlist.v: $(MOU_BUILD)/place.odb tools/equiv_netlist.py
	@mkdir -p $(@D)
	python3 tools/equiv_netlist.py $(MOU_BUILD)/place.v $@ --top $(EQUIV_TOP) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) $(addprefix --drop-cell ,$(EQUIV_PINLESS_CELLS))

define copy_reference
	@mkdir -p $(@D)
	cp $< $@
	cp $<.boxes $@.boxes
endef

# The final netlist, for a layout that a change order edited after routing
$(EQUIV_DIR)/final/inputs/netlist.v: $(MOU_FINAL)/mou.v tools/equiv_netlist.py
	@mkdir -p $(@D)
	python3 tools/equiv_netlist.py $(MOU_FINAL)/mou.v $@ --top $(EQUIV_TOP) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) $(addprefix --drop-cell ,$(EQUIV_PINLESS_CELLS))

$(EQUIV_DIR)/placed/inputs/ref.v $(EQUIV_DIR)/broken/inputs/ref.v $(EQUIV_DIR)/final/inputs/ref.v: $(EQUIV_DIR)/reference/placed.v
	$(copy_reference)

$(EQUIV_DIR)/synth/inputs/ref.v: $(EQUIV_DIR)/reference/synth.v
	$(copy_reference)

$(EQUIV_DIR)/synth/inputs/netlist.v: $(MOU_BUILD)/synth/mou.v
	@mkdir -p $(@D)
	cp $< $@

# One gate of the placed netlist changed, so the check must find a difference
$(EQUIV_DIR)/broken/inputs/netlist.v: $(EQUIV_DIR)/placed/inputs/netlist.v tests/cases/equiv_and_to_or.py
	@mkdir -p $(@D)
	python3 tests/cases/equiv_and_to_or.py $< $@

# Stages of the synthesis run that made the netlist guide the search
$(EQUIV_DIR)/%/inputs/stages/hints.lec: $(MOU_BUILD)/synth/mou.v
	rm -rf $(@D)
	@mkdir -p $(dir $(@D))
	cp -r $(MOU_BUILD)/synth/stages $(@D)

# Write the job on every run, since the thread count can come from the command line
$(EQUIV_DIR)/%/job.yaml: tools/equiv.yaml.in FORCE
	@mkdir -p $(@D)
	sed -e "s|@TOP@|$(EQUIV_TOP)|" -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBS))|" \
		-e "s|@CLOCKS@|$(call equiv_quoted,$(EQUIV_CLOCKS))|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
		-e "s|@BUDGET_S@|$(EQUIV_BUDGET_S)|" -e "s|@BUDGET_GB@|$(EQUIV_BUDGET_GB)|" $< > $@

# Refuse a netlist that was synthesized from other RTL than the reference, and RTL that was
# edited after the reference was written.
define check_same_rtl
	@test -s $(MOU_STAMPS)/synth.sha || { echo "equiv: FAIL, $(MOU_STAMPS)/synth.sha is missing"; exit 1; }
	@if grep -v -x -F -f $(MOU_STAMPS)/synth.sha $(EQUIV_DIR)/reference.sha; then \
		echo "equiv: FAIL, the files above differ from those of the last synthesis in $(MOU_BUILD)"; exit 1; fi
	@sha256sum $(MOU_FILE_LIST) $(MOU_RTL) | cmp -s - $(EQUIV_DIR)/reference.sha || \
		{ echo "equiv: FAIL, the RTL changed while the reference was written, run again"; exit 1; }
endef

# The checker refuses paths through a link and inputs in its working folder, so each job runs
# in the real folder and reads from inputs/ below it.
define run_job
	cd "$$(realpath $(EQUIV_DIR)/$(1))" || exit 1; \
	echo "equiv: $(1) netlist against the RTL in $$PWD"; \
	time $(EQUIV) --config job.yaml 2>&1 | tee run.log; status=$$?; \
	python3 -c 'import json; r = json.load(open("report.json")); u = r["resources"]; \
		print("equiv: %s in %.0f s, peak %s MB" % (r["verdict"], u["wall_s"], u["peak_rss_mb"]))' || true; \
	echo "equiv: $(1) exit $$status"
endef

EQUIV_JOB_INPUTS = $(addprefix $(EQUIV_DIR)/$(1)/,job.yaml inputs/ref.v inputs/netlist.v inputs/stages/hints.lec)

equiv: $(call EQUIV_JOB_INPUTS,placed)
	$(check_same_rtl)
	@rm -f $(EQUIV_DIR)/placed/report.json
	$(call run_job,placed); exit $$status

equiv-synth: $(call EQUIV_JOB_INPUTS,synth)
	$(check_same_rtl)
	@rm -f $(EQUIV_DIR)/synth/report.json
	$(call run_job,synth); exit $$status

equiv-final: $(call EQUIV_JOB_INPUTS,final)
	$(check_same_rtl)
	@rm -f $(EQUIV_DIR)/final/report.json
	$(call run_job,final); exit $$status

# The broken copy must end in a difference (exit 1), not in a pass or in no answer
equiv-test: equiv $(call EQUIV_JOB_INPUTS,broken)
	@rm -f $(EQUIV_DIR)/broken/report.json
	$(call run_job,broken); \
	if [ $$status -ne 1 ]; then echo "equiv-test: FAIL, the broken netlist ended with exit $$status"; exit 1; fi; \
	echo "equiv-test: PASS, the checker found the changed gate"
