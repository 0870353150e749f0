# Change-order revisions: patched sources, the scripted layout stage and its checks

ECO_REVISIONS := mou_eco_a mou_eco_b

# Patches of each revision, in the order they apply to a copy of the frozen sources
ECO_PATCHES_mou_eco_a := eco/a/rtl.patch eco/a/bench.patch
ECO_PATCHES_mou_eco_b := $(ECO_PATCHES_mou_eco_a) eco/b/rtl.patch eco/b/bench.patch
ECO_START_mou_eco_a := build/mou
ECO_START_mou_eco_b := build/mou_eco_a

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
		echo "eco: applying $$$$patch"; patch -d build/$(1)/src -p1 --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	sed -i -E 's#^(-f +)?(rtl|tb|model)/#\1build/$(1)/src/\2/#' build/$(1)/src/rtl/files.f build/$(1)/src/tb/files.f

eco-sources-$(1): build/$(1)/src/rtl/files.f
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_sources_rule,$(revision))))

eco-sources: $(addprefix eco-sources-,$(ECO_REVISIONS))
