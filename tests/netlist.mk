# Netlist simulations

ifndef MOU_SDC
include flow/flow.mk
endif
include tools/netlist_sim.mk

NETLIST_SIM_DIR := build/netlist_sim
SCAN_DIR := $(NETLIST_SIM_DIR)/scan_shift
RESET_DIR := $(NETLIST_SIM_DIR)/reset_x

# The final netlist comes from the finishing stage. To simulate a netlist as it stands,
# set NETLIST_SIM_LAYOUT empty and NETLIST_SIM_NETLIST to it (for example build/mou/place.v).
NETLIST_SIM_NETLIST ?= $(MOU_FINAL)/mou.v
NETLIST_SIM_LAYOUT ?= $(MOU_FINAL)/mou.def

# The kit has Verilog for its RVT cells alone. The LVT and SLVT cells have the same
# functions, so they get renamed copies. dff.v is left out because it defines the DFFHQN
# cells a second time.
KIT_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS := $(addprefix $(KIT_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(KIT_CELL_DIR)/empty.v
NETLIST_SIM_CELLS := $(NETLIST_SIM_DIR)/cells.v
NETLIST_SIM_MACROS := tb/models/fakeram_256x64.v tb/models/fakeregfile_32x46.v
# A file list whose define sets the array size of the testbenches, empty for the 32 KB levels
NETLIST_SIM_SIZE ?=

.PHONY: scan-shift scan-shift-test reset-x reset-x-test

$(NETLIST_SIM_CELLS): $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@echo "netlist sim: cell models of the R, L and SL cells in $@"
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

# Simulate testbench $(1) on netlist $(2) into log $(3), with more arguments $(4).
# Leaves the exit in status and the run time in seconds.
define netlist_run
start=$$(date +%s.%N); \
$(NETLIST_SIM_RUN) $(if $(NETLIST_SIM_SIZE),$(NETLIST_SIM_FILES) $(NETLIST_SIM_SIZE)) tests/$(1).sv $(2) $(NETLIST_SIM_CELLS) $(NETLIST_SIM_MACROS) $(4) \
	$(NETLIST_SIM_TOP) $(1) > $(3) 2>&1; status=$$?; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }")
endef

# A run passes when it exits cleanly, prints its pass line and no fail line
define netlist_passed
[ $$status -eq 0 ] && grep -qx "$(2)" $(1) && ! grep -q "FAIL" $(1)
endef

# Shift a pattern through every chain, with lengths and parities traced from the netlist
# Spare flops stay off the chains, clock tied, until a change takes them (specification, Spare cells)
SCAN_UNCHAINED := --unchained 'spare_*'

scan-shift: $(NETLIST_SIM_CELLS) $(NETLIST_SIM_LAYOUT)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.f
	python3 tests/trace_chains.py $(NETLIST_SIM_NETLIST) --plusargs $(SCAN_DIR)/chains.f $(SCAN_UNCHAINED) | tee $(SCAN_DIR)/trace.log
	@echo "scan-shift: shifting through every chain, log in $(SCAN_DIR)/sim.log"
	@$(call netlist_run,scan_shift_tb,$(NETLIST_SIM_NETLIST),$(SCAN_DIR)/sim.log,$(NETLIST_SIM_FILES) $(SCAN_DIR)/chains.f); \
	sed -n '/^chain/,$$p' $(SCAN_DIR)/sim.log; \
	if $(call netlist_passed,$(SCAN_DIR)/sim.log,SCAN SHIFT PASS); then \
		echo "scan-shift: PASS in $$seconds s"; \
	else \
		echo "scan-shift: FAIL, exit $$status after $$seconds s"; exit 1; \
	fi

# One SI pin tied low. The trace must find the break, and so must the shift with the
# chain table of the whole netlist.
scan-shift-test: scan-shift
	@mkdir -p $(SCAN_DIR)/broken
	python3 tests/cases/scan_si_tied.py $(NETLIST_SIM_NETLIST) $(SCAN_DIR)/broken/netlist.v
	@python3 tests/trace_chains.py $(SCAN_DIR)/broken/netlist.v > $(SCAN_DIR)/broken/trace.log 2>&1; status=$$?; \
	grep "ERROR" $(SCAN_DIR)/broken/trace.log; \
	if [ $$status -ne 1 ] || ! grep -q "^trace chains: ERROR chain 3 " $(SCAN_DIR)/broken/trace.log; then \
		echo "scan-shift-test: FAIL, the trace did not report the break in chain 3 (exit $$status)"; exit 1; \
	fi
	@echo "scan-shift-test: shifting through the broken netlist, log in $(SCAN_DIR)/broken/sim.log"
	@$(call netlist_run,scan_shift_tb,$(SCAN_DIR)/broken/netlist.v,$(SCAN_DIR)/broken/sim.log,$(NETLIST_SIM_FILES) $(SCAN_DIR)/chains.f); \
	grep "^    3 \|^SCAN SHIFT" $(SCAN_DIR)/broken/sim.log; \
	if [ $$status -ne 0 ] && grep -qx "SCAN SHIFT FAIL" $(SCAN_DIR)/broken/sim.log; then \
		echo "scan-shift-test: PASS, the trace and the shift both found the break ($$seconds s)"; \
	else \
		echo "scan-shift-test: FAIL, the shift did not fail on the broken netlist (exit $$status)"; exit 1; \
	fi

# Four-state run from an unknown state through both resets, bundles and APB transfers
reset-x: $(NETLIST_SIM_CELLS) $(NETLIST_SIM_LAYOUT)
	@mkdir -p $(RESET_DIR)
	@echo "reset-x: four-state run of $(NETLIST_SIM_NETLIST), log in $(RESET_DIR)/sim.log"
	@$(call netlist_run,reset_x_tb,$(NETLIST_SIM_NETLIST),$(RESET_DIR)/sim.log,); \
	grep "^reset x:\|^RESET X" $(RESET_DIR)/sim.log; \
	if $(call netlist_passed,$(RESET_DIR)/sim.log,RESET X PASS); then \
		echo "reset-x: PASS in $$seconds s"; \
	else \
		echo "reset-x: FAIL, exit $$status after $$seconds s"; exit 1; \
	fi

# The register behind ev_valid without its reset term must leave ev_valid unknown
reset-x-test: reset-x
	@mkdir -p $(RESET_DIR)/broken
	python3 tests/cases/reset_term_removed.py $(NETLIST_SIM_NETLIST) $(RESET_DIR)/broken/netlist.v
	@echo "reset-x-test: four-state run of the broken netlist, log in $(RESET_DIR)/broken/sim.log"
	@$(call netlist_run,reset_x_tb,$(RESET_DIR)/broken/netlist.v,$(RESET_DIR)/broken/sim.log,); \
	grep "^reset x: .* unknown in\|^RESET X" $(RESET_DIR)/broken/sim.log; \
	if [ $$status -ne 0 ] && grep -qx "RESET X FAIL" $(RESET_DIR)/broken/sim.log && \
		grep -q "^reset x: ev_valid unknown in" $(RESET_DIR)/broken/sim.log; then \
		echo "reset-x-test: PASS, ev_valid was found unknown ($$seconds s)"; \
	else \
		echo "reset-x-test: FAIL, the run did not report ev_valid unknown (exit $$status)"; exit 1; \
	fi
