# Change-order revisions: patched sources, the scripted layout stage and its checks

ECO_REVISIONS := mou_eco_a mou_eco_b mou_eco_a_metal

# Patches of each revision, in the order they apply to a copy of the frozen sources
ECO_PATCHES_mou_eco_a := eco/a/rtl.patch eco/a/bench.patch
ECO_PATCHES_mou_eco_b := $(ECO_PATCHES_mou_eco_a) eco/b/rtl.patch eco/b/bench.patch
ECO_START_mou_eco_a := build/mou
ECO_START_mou_eco_b := build/mou_eco_a

# Change order A again, on metal alone: the same patches, wired through the base's spare cells
ECO_PATCHES_mou_eco_a_metal := $(ECO_PATCHES_mou_eco_a)
ECO_START_mou_eco_a_metal := build/mou
ECO_SCRIPT_mou_eco_a_metal := flow/eco_metal.tcl
# The computed patch is still made and proved; the stage takes this mapping onto spare cells instead
ECO_MAPPED_PATCH_mou_eco_a_metal := eco/a_metal/patch.tcl

ECO_SOURCES := $(wildcard rtl/*.sv rtl/files.f tb/*.sv tb/*.f tb/models/*.v model/*.sv)

.PHONY: eco-sources $(addprefix eco-sources-,$(ECO_REVISIONS))

# Copy the frozen sources and apply the patches. The copied file lists name the copy,
# so that nothing of the frozen tree is read by mistake.
define eco_sources_rule
build/$(1)/stamps/sources.sha: $(ECO_SOURCES) $(wildcard $(ECO_PATCHES_$(1))) FORCE
	$$(update_stamp)

build/$(1)/src/rtl/files.f: build/$(1)/stamps/sources.sha
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src
	cp -r rtl tb model build/$(1)/src/
	for patch in $(ECO_PATCHES_$(1)); do \
		if [ ! -f $$$$patch ]; then echo "eco: FAIL $$$$patch is missing"; exit 1; fi; \
		if [ ! -s $$$$patch ]; then echo "eco: $$$$patch is empty"; continue; fi; \
		echo "eco: applying $$$$patch"; patch -d build/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	sed -i -E 's#^(-f +)?(rtl|tb|model)/#\1build/$(1)/src/\2/#' build/$(1)/src/rtl/files.f build/$(1)/src/tb/files.f

eco-sources-$(1): build/$(1)/src/rtl/files.f
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_sources_rule,$(revision))))

eco-sources: $(addprefix eco-sources-,$(ECO_REVISIONS))

# Libraries whose functions the patch reads: the slow corner of every Vt, and the macros
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Layout script of each revision
$(foreach revision,$(ECO_REVISIONS),$(eval ECO_SCRIPT_$(revision) ?= flow/eco.tcl))

# Endpoints whose paths each change order alters, timed before and after
ECO_PATHS_mou_eco_a := tr_trap*
ECO_PATHS_mou_eco_b := u_control.is_stall*/D
ECO_PATHS_mou_eco_a_metal := $(ECO_PATHS_mou_eco_a)

.PHONY: $(addprefix eco-final-,$(ECO_REVISIONS))

# The revision stages exist only in the base's make, since the sub-make that synthesizes a revision
# points the flow's own rules at the revision's folder.
ifeq ($(MOU_BUILD),build/mou)

# Synthesize the patched sources, compute the patch against the start's routed netlist, and
# apply it to the start's routed database as a layout stage of its own
define eco_stage_rule
build/$(1)/synth/mou.v: build/$(1)/src/rtl/files.f FORCE
	@$$(MAKE) --no-print-directory MOU_BUILD=build/$(1) MOU_FILE_LIST=build/$(1)/src/rtl/files.f synth

build/$(1)/stamps/eco.sha: build/$(1)/synth/mou.v $(ECO_START_$(1))/final/mou.def flow/eco_patch.py $(ECO_SCRIPT_$(1)) \
		flow/spare_query.tcl flow/wire_edit.tcl flow/settings.tcl flow/corners.tcl flow/check_final.tcl $(MOU_SDC) \
		$(ECO_MAPPED_PATCH_$(1)) $(PNR_HOOKS) $(firstword $(PATCH_PROVER)) FORCE
	$$(update_stamp)

build/$(1)/final/mou.def: build/$(1)/stamps/eco.sha
	@mkdir -p build/$(1)/eco build/$(1)/logs
	python3 flow/eco_patch.py --start $(ECO_START_$(1))/final/mou.v --new build/$(1)/synth/mou.v \
		--liberty $(ECO_LIBERTY) --prefix $(subst mou_,,$(1)) --out build/$(1)/eco/patch.tcl \
		--prover '$(PATCH_PROVER)' 2>&1 | tee build/$(1)/logs/eco_patch.log
	time RESULTS_DIR=build/$(1) START_DIR=$(ECO_START_$(1)) PATCH=$(or $(ECO_MAPPED_PATCH_$(1)),build/$(1)/eco/patch.tcl) SDC=$(MOU_SDC) \
		ROUTER_HOOKS=$(PNR_HOOKS) \
		ECO_PATHS='$(ECO_PATHS_$(1))' $(PNR) $(ECO_SCRIPT_$(1)) 2>&1 | tee build/$(1)/logs/eco.log

build/$(1)/stamps/stream.sha: build/$(1)/final/mou.def flow/stream_gds.py FORCE
	$$(update_stamp)

build/$(1)/final/mou.gds: build/$(1)/stamps/stream.sha
	$$(call stream_gds,build/$(1)/final/mou.def,$$@,build/$(1)/logs/stream.log)

eco-final-$(1): build/$(1)/final/mou.def build/$(1)/final/mou.gds
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_stage_rule,$(revision))))

endif

# Own checks of each revision on its final layout: clock report, scan shift through every chain,
# four-state reset, equivalence of the final netlist with the revision's RTL, and the frozen macros
# and grid. The base's flow rules are held off the revision's final files, which the stage made.
REVISION_MAKE = $(MAKE) --no-print-directory MOU_BUILD=build/$(1) MOU_FILE_LIST=build/$(1)/src/rtl/files.f \
	NETLIST_SIM_DIR=build/$(1)/netlist_sim -o build/$(1)/final/mou.def

.PHONY: eco-final eco-checks check-frozen-test $(addprefix eco-checks-,$(ECO_REVISIONS))

define eco_checks_rule
eco-checks-$(1): eco-final-$(1)
	python3 flow/check_frozen.py --start $(ECO_START_$(1))/final/mou.def --final build/$(1)/final/mou.def \
		2>&1 | tee build/$(1)/logs/check_frozen.log
	$(call REVISION_MAKE,$(1)) report-clock report-vt-final scan-shift reset-x equiv-final
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_checks_rule,$(revision))))

# The metal-only revision must differ from its start on the metals and vias that its stage routes on alone, in its GDS
METAL_ECO_MASKS := V1,M2,V2,M3,V3,M4

eco-checks-mou_eco_a_metal: gds-layers-mou_eco_a_metal

.PHONY: gds-layers-mou_eco_a_metal
gds-layers-mou_eco_a_metal: eco-final-mou_eco_a_metal
	$(MAKE) --no-print-directory gds-layers REVISED_GDS=build/mou_eco_a_metal/final/mou.gds ALLOW=$(METAL_ECO_MASKS) \
		REPORT=build/mou_eco_a_metal/reports/gds_layers.rpt

eco-final: $(addprefix eco-final-,$(ECO_REVISIONS))
eco-checks: $(addprefix eco-checks-,$(ECO_REVISIONS))

# The frozen check must refuse a layout with a macro moved and a grid via dropped
check-frozen-test: eco-final-mou_eco_a
	@mkdir -p build/mou_eco_a/tests
	python3 tests/cases/frozen_broken.py build/mou_eco_a/final/mou.def build/mou_eco_a/tests/frozen_broken.def
	if python3 flow/check_frozen.py --start build/mou/final/mou.def --final build/mou_eco_a/tests/frozen_broken.def \
		2>&1 | tee build/mou_eco_a/logs/check_frozen_test.log; then \
		echo "check-frozen-test: FAIL, the broken layout passed"; exit 1; fi
	grep -q "frozen: FAIL macro .* was" build/mou_eco_a/logs/check_frozen_test.log
	grep -q "frozen: FAIL VDD lost" build/mou_eco_a/logs/check_frozen_test.log
	@echo "check-frozen-test: PASS, the moved macro and the dropped via were refused"

.PHONY: eco-proof-test

# The patch proof must pass revision A's pair and refuse it with one gate changed
eco-proof-test: eco-final-mou_eco_a
	@mkdir -p build/mou_eco_a/tests build/mou_eco_a/logs
	python3 tests/eco_proof_test.py --prover '$(PATCH_PROVER)' --new build/mou_eco_a/eco/new.v \
		--edited build/mou_eco_a/eco/edited.v --liberty $(ECO_LIBERTY) --work build/mou_eco_a/tests/proof \
		2>&1 | tee build/mou_eco_a/logs/eco_proof_test.log
