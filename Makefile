# Memory-ordering unit

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tb/bench.mk
include model/model.mk
include tests/netlist.mk
include eco/eco.mk
include flow/reports.mk
include flow/views.mk

SIGNOFF := signoff run signoff/mou.toml -j $(TOOL_THREADS)
SIGNOFF_OUT := build/signoff

.PHONY: check signoff signoff-layout bench-signoff early own-checks

# Bench, mutants and the locked files, as sign-off judges them
bench-signoff:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed design
early: $(MOU_BUILD)/place.odb
	$(SIGNOFF) --early $(MOU_BUILD)/place.def --out $(SIGNOFF_OUT)/early

# Continuous integration: every step runs, and the summary line counts them
CHECK_STEPS := bench-signoff place check-floorplan check-floorplan-test check-place-test \
	report-vt equiv equiv-test early

check:
	@passed=0; failed=0; failures=""; \
	for step in $(CHECK_STEPS); do \
		echo "check: $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "check: $$step passed"; \
		else \
			failed=$$((failed + 1)); failures="$$failures $$step"; echo "check: $$step FAILED"; \
		fi; \
	done; \
	[ -z "$$failures" ] || echo "check: failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The project's own checks on the final layout
own-checks: report-clock report-clock-test report-vt check-floorplan \
	scan-shift scan-shift-test reset-x reset-x-test

# Full sign-off from a clean checkout: every stage to GDS, then the command and the own checks
signoff: final views own-checks
	$(SIGNOFF) --out $(SIGNOFF_OUT)/mou
