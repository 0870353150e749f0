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
