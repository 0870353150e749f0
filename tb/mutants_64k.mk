# Targeted mutants of the 64 KB derivative

K64_MUTANT_DIR := tb/mutants_64k
K64_MUTANT_PATCHES := $(sort $(wildcard $(K64_MUTANT_DIR)/*.patch))
K64_MUTANTS := $(basename $(notdir $(K64_MUTANT_PATCHES)))
K64_MUTANT_OUT := build/bench_64k/mutants
K64_MUTANT_PARALLEL := 2
K64_MUTANT_SECONDS := 120

# Rows first, because it aims at the row layout
K64_MUTANT_RUNS := rows fill_evict random miss forward commit_edge workload store_every_bundle alias \
  reset_core reset_apb apb_map

.PHONY: k64-mutants k64-mutant-runs

# Run each mutant and the unchanged sources, and pass only when every mutant is caught and the
# unchanged copy passes every run
k64-mutants:
	@rm -rf $(K64_MUTANT_OUT)
	@mkdir -p $(K64_MUTANT_OUT)
	@echo "k64-mutants: $(words $(K64_MUTANTS)) mutants and the unchanged sources, $(K64_MUTANT_PARALLEL) at a time"
	@$(MAKE) -f tb/bench.mk --no-print-directory -j $(K64_MUTANT_PARALLEL) k64-mutant-runs
	@cat $(K64_MUTANT_OUT)/*.result | awk -v expected=$(words unchanged $(K64_MUTANTS)) ' \
	  $$1 == "unchanged" { unchanged = $$2 } \
	  $$1 != "unchanged" && $$2 == "caught" { caught++ } \
	  $$1 != "unchanged" && $$2 != "caught" { missed = missed " " $$1 } \
	  END { \
	    if (NR != expected) { printf "k64-mutants: FAIL, %d results for %d copies\n", NR, expected; exit 1 } \
	    printf "k64-mutants: %d of %d mutants caught, unchanged sources %s\n", caught, expected - 1, unchanged; \
	    if (missed != "") printf "k64-mutants: FAIL, not caught:%s\n", missed; \
	    exit (missed != "" || unchanged != "passed") }'

k64-mutant-runs: $(K64_MUTANT_OUT)/unchanged.result $(K64_MUTANTS:%=$(K64_MUTANT_OUT)/%.result)

# Patch a copy and run it until a run fails. A patch that does not apply at fuzz 0 leaves the
# mutant not caught, and a run that hangs past the time limit counts as failing.
$(K64_MUTANT_OUT)/%.result: FORCE
	@copy=$(K64_MUTANT_OUT)/$*; \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb model $$copy/; \
	if [ "$*" != unchanged ] && ! patch -d $$copy -p1 --fuzz=0 < $(K64_MUTANT_DIR)/$*.patch > $$copy/patch.log 2>&1; then \
	  echo "$* unusable, its patch does not apply (see $$copy/patch.log)" | tee $@; exit 0; \
	fi; \
	failed=""; \
	for run in $(K64_MUTANT_RUNS); do \
	  (cd $$copy && timeout $(K64_MUTANT_SECONDS) $(SIM_RUN) $(SIM_FILES) tb/files_64k.f $(SIM_TOP) mou_tb \
	    +test=$$run +array_kb=64 +period_ns=$(PERIOD_NS)) > $$copy/$$run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$copy/$$run.log | tail -n 1)" != "BENCH PASS" ] || \
	    grep -q "BENCH FAIL" $$copy/$$run.log; then failed=$$run; break; fi; \
	done; \
	first=$$(grep -m 1 -E "^ERROR|error" $$copy/$$failed.log 2>/dev/null | cut -c 1-160); \
	if [ "$*" = unchanged ]; then \
	  if [ -z "$$failed" ]; then echo "unchanged passed all $(words $(K64_MUTANT_RUNS)) runs"; \
	  else echo "unchanged failed in $$failed: $$first"; fi; \
	elif [ -n "$$failed" ]; then echo "$* caught by $$failed: $$first"; \
	else echo "$* survived all $(words $(K64_MUTANT_RUNS)) runs"; fi | tee $@
