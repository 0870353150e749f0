# mou tools

# Thread count of every run, pinned
TOOL_THREADS := 8

# Synthesis: gatesyn with the project's script, arguments OUT_DIR FILE_LIST SDC THREADS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route: laypnr, which takes OpenROAD's commands and scripts
PNR := laypnr -threads $(TOOL_THREADS) -no_init -no_splash -exit

# Router commands of its own that the layout stages call, kept here by name
PNR_HOOKS := tools/pnr_hooks.tcl

# Proof of a change-order patch: eqcheck on the two cut netlists, arguments WORK_DIR GOLDEN CANDIDATE TOP LIBERTY...
PATCH_PROVER := tools/patch_proof.sh -t $(TOOL_THREADS) -w 1200

# Prerequisites of 'make signoff'
.PHONY: prerequisites prerequisites-test

# Adding rules here would make the first of them the default goal of a file that includes this one, so
# the goal that stood before them is put back after them.
tools_default_goal := $(.DEFAULT_GOAL)

# Kit files that the make rules and the stage scripts read, as the includes name them
PREREQUISITE_KIT_FILES = $(sort $(EQUIV_LIBS) $(ECO_LIBERTY) $(KIT_CELL_MODELS) \
	$(foreach corner,TT FF,$(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
	AO_$(vt)_$(corner)_nldm_211120.lib.gz INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz OA_$(vt)_$(corner)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz SEQ_$(vt)_$(corner)_nldm_220123.lib))) \
	$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(addprefix $(PLATFORM_DIR)/,KLayout/asap7.lyt setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl))

prerequisites:
	@KLAYOUT_PYTHON='$(KLAYOUT_PYTHON)' tools/prerequisites.sh $(PREREQUISITE_KIT_FILES)

# With one tool taken off PATH, the check must fail and name it
# ('make prerequisites-test PREREQUISITES_TEST_TOOL=poppy' for another)
PREREQUISITES_TEST_TOOL ?= rumur
PREREQUISITES_TEST_DIR := build/tests/prerequisites

# Each folder on PATH that holds the tool is replaced by a copy made of links, without the tool.
prerequisites-test:
	@rm -rf $(PREREQUISITES_TEST_DIR)
	@mkdir -p $(PREREQUISITES_TEST_DIR)
	@tool=$(PREREQUISITES_TEST_TOOL); \
	found=$$(command -v $$tool) || { echo "prerequisites-test: FAIL, $$tool is not on PATH to begin with"; exit 1; }; \
	stripped=""; copies=0; \
	IFS=:; for entry in $$PATH; do \
		if [ -n "$$entry" ] && [ -e "$$entry/$$tool" ]; then \
			copies=$$((copies + 1)); copy=$$(realpath $(PREREQUISITES_TEST_DIR))/bin$$copies; mkdir -p "$$copy"; \
			ln -s "$$(realpath "$$entry")"/* "$$copy"/ && rm "$$copy/$$tool" || exit 1; \
			entry=$$copy; \
		fi; \
		stripped=$${stripped:+$$stripped:}$$entry; \
	done; unset IFS; \
	if PATH=$$stripped command -v $$tool > /dev/null; then \
		echo "prerequisites-test: FAIL, $$tool is still on the stripped PATH"; exit 1; fi; \
	echo "prerequisites-test: make prerequisites without $$tool ($$found), log in $(PREREQUISITES_TEST_DIR)/run.log"; \
	if PATH=$$stripped $(MAKE) --no-print-directory prerequisites > $(PREREQUISITES_TEST_DIR)/run.log 2>&1; then \
		echo "prerequisites-test: FAIL, the check passed without $$tool"; exit 1; fi; \
	grep "MISSING\|FAIL" $(PREREQUISITES_TEST_DIR)/run.log; \
	if ! grep -q "^prerequisites: MISSING $$tool: not on PATH" $(PREREQUISITES_TEST_DIR)/run.log; then \
		echo "prerequisites-test: FAIL, the check failed without naming $$tool"; exit 1; fi; \
	echo "prerequisites-test: PASS, the check failed and named $$tool"

.DEFAULT_GOAL := $(tools_default_goal)
