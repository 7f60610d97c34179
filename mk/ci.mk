# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, so that one landing shows every miss; the last line
# counts them, and any failure fails the target.
CI_STEPS := signoff-ci place equivalence signoff-early check-floorplan check-reset-x check-scan check-cases
CI_LOG   := build/ci

.PHONY: ci
ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -n 4 $(CI_LOG)/$$step.log; echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); tail -n 40 $(CI_LOG)/$$step.log; echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
