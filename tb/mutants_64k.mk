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

# Run each mutant and the unchanged sources, and pass only when every mutant is caught by a check
# and the unchanged copy passes every run
k64-mutants:
	@rm -rf $(K64_MUTANT_OUT)
	@mkdir -p $(K64_MUTANT_OUT)
	@echo "k64-mutants: $(words $(K64_MUTANTS)) mutants and the unchanged sources, $(K64_MUTANT_PARALLEL) at a time"
	@$(MAKE) -f tb/bench.mk --no-print-directory -j $(K64_MUTANT_PARALLEL) k64-mutant-runs
	@cat $(K64_MUTANT_OUT)/*.result | awk -v expected=$(words unchanged $(K64_MUTANTS)) ' \
	  $$1 == "unchanged" { unchanged = $$2 } \
	  $$1 != "unchanged" && $$2 == "caught" { caught++ } \
	  $$1 != "unchanged" && $$2 == "broken," { broken = broken " " $$1 } \
	  $$1 != "unchanged" && $$2 != "caught" && $$2 != "broken," { missed = missed " " $$1 } \
	  END { \
	    if (NR != expected) { printf "k64-mutants: FAIL, %d results for %d copies\n", NR, expected; exit 1 } \
	    printf "k64-mutants: %d of %d mutants caught, unchanged sources %s\n", caught, expected - 1, unchanged; \
	    if (broken != "") printf "k64-mutants: FAIL, copies that do not build:%s\n", broken; \
	    if (missed != "") printf "k64-mutants: FAIL, not caught:%s\n", missed; \
	    exit (broken != "" || missed != "" || unchanged != "passed") }'

k64-mutant-runs: $(K64_MUTANT_OUT)/unchanged.result $(K64_MUTANTS:%=$(K64_MUTANT_OUT)/%.result)

# Patch a copy and run it until a check fails. A mutant is caught only by a run whose log holds
# BENCH FAIL or an error line. A copy whose bench never starts is broken, and a run that ends
# without a verdict or hangs past the time limit catches nothing, so the next run is tried.
$(K64_MUTANT_OUT)/%.result: FORCE
	@copy=$(K64_MUTANT_OUT)/$*; \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb model $$copy/; \
	if [ "$*" != unchanged ] && ! patch -d $$copy -p1 --fuzz=0 < $(K64_MUTANT_DIR)/$*.patch > $$copy/patch.log 2>&1; then \
	  echo "$* unusable, its patch does not apply (see $$copy/patch.log)" | tee $@; exit 0; \
	fi; \
	verdict=""; failed=""; missed=""; \
	for run in $(K64_MUTANT_RUNS); do \
	  log=$$copy/$$run.log; \
	  (cd $$copy && timeout $(K64_MUTANT_SECONDS) $(SIM_RUN) $(SIM_FILES) tb/files_64k.f $(SIM_TOP) mou_tb \
	    +test=$$run +array_kb=64 +period_ns=$(PERIOD_NS)) > $$log 2>&1; status=$$?; \
	  if grep -qE "^(BENCH FAIL$$|ERROR[: ])" $$log; then verdict=caught; failed=$$run; break; fi; \
	  if [ $$status -eq 124 ]; then missed="$$missed $$run (time-out)"; continue; fi; \
	  if ! grep -q "^$$run: seed" $$log; then verdict=broken; failed=$$run; break; fi; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    missed="$$missed $$run (no verdict)"; fi; \
	done; \
	first=$$(grep -m 1 -E "^ERROR[: ]|error:|FATAL" $$copy/$$failed.log 2>/dev/null | cut -c 1-160); \
	if [ "$*" = unchanged ]; then \
	  if [ -z "$$verdict" ] && [ -z "$$missed" ]; then echo "unchanged passed all $(words $(K64_MUTANT_RUNS)) runs"; \
	  else echo "unchanged failed in$${failed:+ $$failed}$$missed$${first:+: $$first}"; fi; \
	elif [ "$$verdict" = caught ]; then echo "$* caught by $$failed: $$first"; \
	elif [ "$$verdict" = broken ]; then echo "$* broken, its bench does not start in $$failed: $$first"; \
	else echo "$* survived all $(words $(K64_MUTANT_RUNS)) runs$${missed:+, without a verdict in$$missed}"; fi | tee $@

# The urgency mutants at the base's size, run on the base's runs in the same way
BASE_MUTANTS := drain_never_urgent drain_read_never_urgent evict_never_urgent
BASE_MUTANT_OUT := build/tb/mutants
BASE_MUTANT_RUNS := fill_evict miss random forward commit_edge workload store_every_bundle alias reset_core \
  reset_apb apb_map

.PHONY: base-mutants base-mutant-runs

base-mutants:
	@rm -rf $(BASE_MUTANT_OUT)
	@mkdir -p $(BASE_MUTANT_OUT)
	@echo "base-mutants: $(words $(BASE_MUTANTS)) mutants and the unchanged sources at 32 KB, $(K64_MUTANT_PARALLEL) at a time"
	@$(MAKE) -f tb/bench.mk --no-print-directory -j $(K64_MUTANT_PARALLEL) base-mutant-runs
	@cat $(BASE_MUTANT_OUT)/*.result | awk -v expected=$(words unchanged $(BASE_MUTANTS)) ' \
	  $$1 == "unchanged" { unchanged = $$2 } \
	  $$1 != "unchanged" && $$2 == "caught" { caught++ } \
	  $$1 != "unchanged" && $$2 == "broken," { broken = broken " " $$1 } \
	  $$1 != "unchanged" && $$2 != "caught" && $$2 != "broken," { missed = missed " " $$1 } \
	  END { \
	    if (NR != expected) { printf "base-mutants: FAIL, %d results for %d copies\n", NR, expected; exit 1 } \
	    printf "base-mutants: %d of %d mutants caught, unchanged sources %s\n", caught, expected - 1, unchanged; \
	    if (broken != "") printf "base-mutants: FAIL, copies that do not build:%s\n", broken; \
	    if (missed != "") printf "base-mutants: FAIL, not caught:%s\n", missed; \
	    exit (broken != "" || missed != "" || unchanged != "passed") }'

base-mutant-runs: $(BASE_MUTANT_OUT)/unchanged.result $(BASE_MUTANTS:%=$(BASE_MUTANT_OUT)/%.result)

# As for the derivative, a mutant is caught only by a run whose log holds BENCH FAIL or an error line
$(BASE_MUTANT_OUT)/%.result: FORCE
	@copy=$(BASE_MUTANT_OUT)/$*; \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb model $$copy/; \
	if [ "$*" != unchanged ] && ! patch -d $$copy -p1 --fuzz=0 < $(K64_MUTANT_DIR)/$*.patch > $$copy/patch.log 2>&1; then \
	  echo "$* unusable, its patch does not apply (see $$copy/patch.log)" | tee $@; exit 0; \
	fi; \
	verdict=""; failed=""; missed=""; \
	for run in $(BASE_MUTANT_RUNS); do \
	  log=$$copy/$$run.log; \
	  (cd $$copy && timeout $(K64_MUTANT_SECONDS) $(SIM_RUN) $(SIM_FILES) tb/files.f $(SIM_TOP) mou_tb \
	    +test=$$run +period_ns=$(PERIOD_NS)) > $$log 2>&1; status=$$?; \
	  if grep -qE "^(BENCH FAIL$$|ERROR[: ])" $$log; then verdict=caught; failed=$$run; break; fi; \
	  if [ $$status -eq 124 ]; then missed="$$missed $$run (time-out)"; continue; fi; \
	  if ! grep -q "^$$run: seed" $$log; then verdict=broken; failed=$$run; break; fi; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    missed="$$missed $$run (no verdict)"; fi; \
	done; \
	first=$$(grep -m 1 -E "^ERROR[: ]|error:|FATAL" $$copy/$$failed.log 2>/dev/null | cut -c 1-160); \
	if [ "$*" = unchanged ]; then \
	  if [ -z "$$verdict" ] && [ -z "$$missed" ]; then echo "unchanged passed all $(words $(BASE_MUTANT_RUNS)) runs"; \
	  else echo "unchanged failed in$${failed:+ $$failed}$$missed$${first:+: $$first}"; fi; \
	elif [ "$$verdict" = caught ]; then echo "$* caught by $$failed: $$first"; \
	elif [ "$$verdict" = broken ]; then echo "$* broken, its bench does not start in $$failed: $$first"; \
	else echo "$* survived all $(words $(BASE_MUTANT_RUNS)) runs$${missed:+, without a verdict in$$missed}"; fi | tee $@
