# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, so that one landing shows every miss; the last line
# counts them, and any failure fails the target.
CI_STEPS := signoff-ci-levels place equivalence signoff-early-levels check-floorplan check-floorplan-cases check-reset-x check-scan check-cases
CI_LOG   := build/ci

.PHONY: ci
ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -n 4 $(CI_LOG)/$$step.log; echo "ci: $$step passed in $$(($$(date +%s) - start)) s"; \
	  else \
	    failed=$$((failed + 1)); tail -n 40 $(CI_LOG)/$$step.log; echo "ci: $$step FAILED in $$(($$(date +%s) - start)) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FUNCTION CHECKS OF A0 AND C0
# The sign-off command's lock, design, bench, coverage and mutant checks on the frozen RTL and bench,
# and on C0's patched copies of them, side by side.
.PHONY: signoff-ci-levels signoff-ci-c0
signoff-ci-levels: bench-edges
	$(MAKE) --no-print-directory -k -j 2 signoff-ci signoff-ci-c0 SIGNOFF_CORES=7

signoff-ci-c0: c0-src
	$(MAKE) --no-print-directory signoff-ci LEVEL=$(C0_LEVEL)

# EARLY SIGN-OFF OF EVERY LEVEL
# A0 and B0 on A0's placed DEF, each with its own constraints, and the speed grade and C0, which CI does
# not place, on their synthesized netlists. The four runs go side by side.
.PHONY: signoff-early-levels signoff-early-b0 signoff-early-1150 signoff-early-c0
signoff-early-levels: bench-edges
	$(MAKE) --no-print-directory -k -j 4 signoff-early signoff-early-b0 signoff-early-1150 signoff-early-c0 SIGNOFF_CORES=4

signoff-early-b0:
	$(MAKE) --no-print-directory signoff-early SIGNOFF_CONFIG=$(SIGNOFF_B0_CONFIG) SIGNOFF_OUT=$(SIGNOFF_B0_OUT)

signoff-early-1150:
	$(MAKE) --no-print-directory synth LEVEL=junedar_zs_1150
	$(MAKE) --no-print-directory signoff-early LEVEL=junedar_zs_1150 SIGNOFF_PLACED_DEF=

signoff-early-c0: c0-synth
	$(MAKE) --no-print-directory signoff-early LEVEL=$(C0_LEVEL) SIGNOFF_PLACED_DEF=
