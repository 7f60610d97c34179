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
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# Both levels from a clean checkout: the flow to GDS, then A0's sign-off and own checks beside the
# B0 ECO with B0's sign-off, proof and own checks. The chains are reordered after the clock tree,
# so the scan shift and the four-state reset of the netlist run on the routed netlist here (CI runs
# them on the placed one). SIGNOFF_ARGS reaches both sign-off runs (--record, --release).
FINAL_NETLIST := $(BUILD)/final/6_final.v

.PHONY: signoff signoff-a0 signoff-b0
signoff:
	$(MAKE) final
	$(MAKE) -k -j 2 signoff-a0 signoff-b0

signoff-a0:
	$(MAKE) -k -j 1 signoff-full check-floorplan check-reset-x check-targets check-scan check-reset-x-netlist \
	  SCAN_NETLIST=$(FINAL_NETLIST)

signoff-b0:
	$(MAKE) -j 1 eco
	$(MAKE) -k -j 1 signoff-b0-full check-b0 equivalence-b0
