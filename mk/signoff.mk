SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
SIGNOFF_CORES ?= 8

# The early run takes the placed DEF once the flow has one, and the synthesized netlist before that.
SIGNOFF_PLACED_DEF ?= $(BUILD)/place/3_place.def
SIGNOFF_NETLIST ?= $(SYNTH_NET)
SIGNOFF_EARLY_INPUT = $(firstword $(wildcard $(SIGNOFF_PLACED_DEF)) $(SIGNOFF_NETLIST))

.PHONY: signoff-early signoff-ci signoff-full

# The configurations of A0, B0 and the speed grade name the extra bench that make bench-edges copies.
# The targets that start these runs side by side make it first, so that only one make writes it.
signoff-early signoff-ci signoff-full: bench-edges

signoff-early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(SIGNOFF_EARLY_INPUT) --out $(SIGNOFF_OUT).early

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT).ci

signoff-full:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# Every level from a clean checkout: the flows of A0 and of the speed grade to GDS side by side, then the
# sign-off run, own checks and hand-off views of each level, with B0's ECO, proof and own checks and C0's
# ECO on B0's database, at SIGNOFF_LEVEL_CORES each. Three sign-off runs started together ran out of the
# machine's 48 GB. The bench, mutant and gate simulations take most of the memory, and on 5 cores they
# take the first hour of a run; the timing audit, which sets the length of a run, is one session a mode
# on one core each. B0's run therefore starts SIGNOFF_B0_DELAY seconds after its ECO, and C0's
# SIGNOFF_C0_DELAY seconds after its own ECO, which follows B0's, so that C0's simulations come after
# B0's. Started 40 minutes after it, B0's run met the other two's mutant runs, and the machine reached
# 43 GB. The chains are reordered after the
# clock tree, so the scan shift and the four-state reset of the netlist run on the routed netlist here
# (CI runs them on the placed one). SIGNOFF_ARGS reaches every sign-off run (--record, --release).
FINAL_NETLIST := $(BUILD)/final/6_final.v
SPEED_GRADE   := junedar_zs_1150
SIGNOFF_LEVEL_CORES ?= 5
SIGNOFF_B0_DELAY    ?= 3600
SIGNOFF_C0_DELAY    ?= 5400

.PHONY: signoff signoff-flows signoff-a0 signoff-b0 signoff-b0-run signoff-1150 signoff-c0 final-a0 final-1150
signoff: bench-edges
	$(MAKE) -j 2 signoff-flows
	$(MAKE) -k -j 3 signoff-1150 signoff-a0 signoff-b0 SIGNOFF_CORES=$(SIGNOFF_LEVEL_CORES)
	$(MAKE) check-release-1.0 check-release-1.0-case check-release-1.1 check-release-1.1-case \
	  check-release-1.2 check-release-1.2-case

# Each flow runs its stages one after another; the flow's own make would otherwise take the stages
# named on one command line side by side.
signoff-flows: final-a0 final-1150

final-a0:
	$(MAKE) -j 1 final

final-1150:
	$(MAKE) -j 1 final LEVEL=$(SPEED_GRADE)

# A release's sign-off judges the frozen bench alone, so A0's list also runs the extra bench and its case.
signoff-a0:
	$(MAKE) -k -j 1 signoff-full check-floorplan check-reset-x check-targets check-scan check-reset-x-netlist views \
	  bench-edges-l2 bench-edges-case SCAN_NETLIST=$(FINAL_NETLIST)

# B0's ECO comes first, since C0's ECO starts from its database; the two levels then go on side by side.
signoff-b0:
	$(MAKE) -j 1 eco
	$(MAKE) -k -j 2 signoff-b0-run signoff-c0

signoff-b0-run:
	sleep $(SIGNOFF_B0_DELAY)
	$(MAKE) -k -j 1 signoff-b0-full check-b0 equivalence-b0 views-b0

signoff-c0:
	$(MAKE) -j 1 c0-eco
	sleep $(SIGNOFF_C0_DELAY)
	$(MAKE) -k -j 1 signoff-c0-full check-c0-all views-c0 views-c0-cases

# Every check of C0's views on a bad copy of its view, as views-cases does for A0.
.PHONY: views-c0-cases
views-c0-cases:
	$(MAKE) --no-print-directory views-cases VIEWS_DB=$(C0_BUILD)/final VIEWS_OUT=build/views/$(C0_LEVEL) \
	  VIEWS_FUNC_SDC=constraints/$(C0_LEVEL)_func.sdc VIEWS_SHIFT_SDC=constraints/$(C0_LEVEL)_shift.sdc

signoff-1150:
	$(MAKE) -k -j 1 signoff-full check-floorplan check-floorplan-cases check-reset-x check-targets check-scan \
	  check-reset-x-netlist views-1150 \
	  LEVEL=$(SPEED_GRADE) SCAN_NETLIST=build/$(SPEED_GRADE)/final/6_final.v

# RELEASE 1.0
# A0's synthesized netlist, which B0 shares, and the final DEFs of A0 and B0 must keep the sha256 sums
# of release 1.0 when every level is rebuilt. The case changes one sum, and the check must fail on it.
RELEASE_1_0_SUMS := runs/release_1.0.sha256
.PHONY: check-release-1.0 check-release-1.0-case
check-release-1.0:
	sha256sum --check $(RELEASE_1_0_SUMS)

check-release-1.0-case:
	mkdir -p build/release_case
	tests/cases/release_hash_changed.sh $(RELEASE_1_0_SUMS) build/release_case/changed.sha256
	! sha256sum --check build/release_case/changed.sha256 > build/release_case/check.log 2>&1
	grep -m 1 'build/junedar_zs/final/6_final.def: FAILED' build/release_case/check.log

# RELEASE 1.1
# The speed grade's synthesized netlist and final DEF, as its record run at 58892aa signed them off
# (runs/speed_grade.rst). With release 1.0's sums, they hold every level to its database when all are
# rebuilt. The case changes the DEF's sum, and the check must fail on it.
RELEASE_1_1_SUMS := runs/release_1.1.sha256
.PHONY: check-release-1.1 check-release-1.1-case
check-release-1.1:
	sha256sum --check $(RELEASE_1_1_SUMS)

check-release-1.1-case:
	mkdir -p build/release_case
	tests/cases/release_hash_changed.sh $(RELEASE_1_1_SUMS) build/release_case/changed_1.1.sha256
	! sha256sum --check build/release_case/changed_1.1.sha256 > build/release_case/check_1.1.log 2>&1
	grep -m 1 'build/junedar_zs_1150/final/6_final.def: FAILED' build/release_case/check_1.1.log

# RELEASE 1.2
# C0's synthesized netlist and final DEF, summed by sha256sum as the release 1.2 run built them
# (runs/release_1.2.rst). With the sums of releases 1.0 and 1.1, they hold all four levels to their
# databases when every level is rebuilt. The case changes the DEF's sum, and the check must fail on it.
RELEASE_1_2_SUMS := runs/release_1.2.sha256
.PHONY: check-release-1.2 check-release-1.2-case
check-release-1.2:
	sha256sum --check $(RELEASE_1_2_SUMS)

check-release-1.2-case:
	mkdir -p build/release_case
	tests/cases/release_hash_changed.sh $(RELEASE_1_2_SUMS) build/release_case/changed_1.2.sha256
	! sha256sum --check build/release_case/changed_1.2.sha256 > build/release_case/check_1.2.log 2>&1
	grep -m 1 'build/junedar_zs_c0/final/6_final.def: FAILED' build/release_case/check_1.2.log

