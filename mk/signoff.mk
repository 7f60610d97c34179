SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/junedar_zs.toml
SIGNOFF_OUT ?= build/signoff/junedar_zs
SIGNOFF_CORES ?= 8

# The early run takes the placed DEF once the flow has one, and the synthesized netlist before that.
SIGNOFF_PLACED_DEF ?= $(BUILD)/place/3_place.def
SIGNOFF_NETLIST ?= $(SYNTH_NET)
SIGNOFF_EARLY_INPUT = $(firstword $(wildcard $(SIGNOFF_PLACED_DEF)) $(SIGNOFF_NETLIST))

.PHONY: signoff-early signoff-ci signoff-full

signoff-early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(SIGNOFF_EARLY_INPUT) --out $(SIGNOFF_OUT).early

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT).ci

signoff-full:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)

# The whole level from a clean checkout: the flow to GDS, the sign-off command and the own checks.
.PHONY: signoff
signoff:
	$(MAKE) final
	$(MAKE) -k signoff-full check-floorplan check-reset-x check-scan check-targets
