# B0 MARGIN ECO
# B0 is A0's routed database with hold and data-net transition repaired to the B0 limits, and its
# own sign-off. B0_FROM is A0's build folder and B0_BUILD is B0's; either may name a copy.
include tools/eco.mk

B0_FROM      ?= $(BUILD)
B0_BUILD     ?= build/$(DESIGN)_b0
B0_THREADS   := 4
B0_SDC       := constraints/$(DESIGN)_b0_func.sdc
A0_FINAL     := $(B0_FROM)/final
B0_WORK      := $(B0_BUILD)/orfs
B0_RESULTS   := $(call ORFS_RESULTS,$(B0_WORK))
B0_REPORTS   := $(B0_WORK)/reports/asap7/$(DESIGN)/base
B0_FINAL     := $(B0_BUILD)/final

.PHONY: eco b0-timing-before b0-timing-after equivalence-b0 signoff-b0-full
.PHONY: check-b0 check-b0-frozen check-b0-touched check-b0-targets check-b0-scan check-b0-reset-x check-b0-cases

# CONTENT HASHES
# As the Makefile's content_hash, in B0's folder. $(1): stage, $(2): input files, $(3): stamp before.
define b0-content-hash
$(B0_BUILD)/$(1).sha256: $(2) $(3) FORCE
	@mkdir -p $$(@D)
	@cat $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "b0 $(1): inputs changed"; fi
endef

# ECO
# A0's parasitics from the flow's extraction, which serves both corners since ASAP7 has one set of
# rules. The ECO then does not wait for A0's sign-off run, and both levels are signed off side by
# side. The flow's extraction reads some long nets up to 9 ps faster than sign-off's, so the repair
# aims 10 ps under the limit.
B0_SPEF_SLOW ?= $(A0_FINAL)/6_final.spef
B0_SPEF_FAST ?= $(A0_FINAL)/6_final.spef

# The repair and the routing run in the router. The script reads A0's database, which it leaves as it
# is, and writes B0's as the fill stage of a flow folder of its own. The stock final stage then
# reports, extracts and merges the GDS there, as for A0. Any marker left by detailed routing fails
# the stage.
ECO_FILES := eco/eco.tcl $(B0_SDC) $(SDC) $(B0_SPEF_SLOW) $(B0_SPEF_FAST) flow/config.mk \
             flow/global_route.tcl flow/final.tcl mk/eco.mk $(LAYOUT_TOOL_FILES)
$(eval $(call b0-content-hash,eco,$(ECO_FILES),$(A0_FINAL)/stamp))

eco: $(B0_FINAL)/stamp
$(B0_FINAL)/stamp: THREADS := $(B0_THREADS)
$(B0_FINAL)/stamp: $(B0_BUILD)/eco.sha256
	rm -rf $(B0_WORK) $(B0_FINAL)
	mkdir -p $(B0_FINAL)
	ECO_START_ODB=$(abspath $(A0_FINAL)/6_final.odb) ECO_SDC=$(abspath $(B0_SDC)) \
	  ECO_SPEF_SLOW=$(abspath $(B0_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(B0_SPEF_FAST)) \
	  ECO_NAME=b0_eco ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=2 \
	  $(call orfs-run,$(B0_WORK),$(A0_FINAL)/6_final.v,$(B0_SDC),$(LAYOUT_EXE),eco/eco.tcl)
	@if grep -q 'violation type' $(B0_REPORTS)/b0_eco_drc.rpt; then \
	  echo "eco: $$(grep -c 'violation type' $(B0_REPORTS)/b0_eco_drc.rpt) detailed-routing violations"; exit 1; fi
	$(call orfs,$(B0_WORK),$(A0_FINAL)/6_final.v,$(B0_SDC)) do-6_report do-gds
	cp $(B0_RESULTS)/6_final.odb $(B0_RESULTS)/6_final.def $(B0_RESULTS)/6_final.gds $(B0_RESULTS)/6_final.v \
	  $(B0_RESULTS)/6_final.spef $(B0_FINAL)/
	cp $(B0_RESULTS)/6_1_fill.sdc $(B0_FINAL)/6_final.sdc
	cp $(call ORFS_LOGS,$(B0_WORK))/eco.log $(call ORFS_LOGS,$(B0_WORK))/6_report.log \
	  $(B0_REPORTS)/b0_eco.rpt $(B0_REPORTS)/b0_eco_drc.rpt $(B0_FINAL)/
	PICTURE_DEF=$(abspath $(B0_FINAL)/6_final.def) PICTURE_PNG=$(abspath $(B0_FINAL)/layout.png) QT_QPA_PLATFORM=offscreen \
	  $(call orfs-run,$(B0_WORK),$(A0_FINAL)/6_final.v,$(B0_SDC),openroad,flow/picture.tcl)
	sha256sum $(B0_FINAL)/6_final.def | cut -d' ' -f1 > $@

# TIMING AGAINST THE B0 LIMITS
# A0 before and B0 after the ECO, each with its own extraction, in both modes at SS and FF. The four
# sessions run side by side on one thread each. $(1): DEF, $(2): SPEF, $(3): log folder.
define b0-timing
	@rm -rf $(3)
	@mkdir -p $(3)
	@for mode in func shift; do for corner in SS FF; do \
	  CHECK_DEF=$(abspath $(1)) CHECK_SPEF=$(abspath $(2)) CHECK_SDC=$(abspath constraints/$(DESIGN)_b0_$$mode.sdc) \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -exit -threads 1 $(abspath eco/b0_timing.tcl) > $(3)/$${mode}_$${corner}.log 2>&1 & \
	done; done; \
	wait; \
	status=0; \
	for log in $(3)/func_SS.log $(3)/func_FF.log $(3)/shift_SS.log $(3)/shift_FF.log; do \
	  grep -E '^(b0-timing:|Error)' $$log; \
	  grep -q 'transition [0-9]* nets over 100 ps in all' $$log || { echo "b0-timing: $$log is incomplete"; status=1; }; \
	done; \
	test $$status -eq 0
endef

b0-timing-before:
	$(call b0-timing,$(A0_FINAL)/6_final.def,$(A0_FINAL)/6_final.spef,$(B0_BUILD)/timing/a0)

b0-timing-after:
	$(call b0-timing,$(B0_FINAL)/6_final.def,$(B0_FINAL)/6_final.spef,$(B0_BUILD)/timing/b0)

# EQUIVALENCE
$(eval $(call b0-content-hash,equivalence,$(EQUIVALENCE_NETLISTS_TOOL_FILES),$(B0_FINAL)/stamp))
equivalence-b0: $(B0_BUILD)/equivalence/stamp
$(B0_BUILD)/equivalence/stamp: THREADS := $(B0_THREADS)
$(B0_BUILD)/equivalence/stamp: $(B0_BUILD)/equivalence.sha256
	$(call run-netlist-equivalence,$(A0_FINAL)/6_final.v,$(B0_FINAL)/6_final.v,$(B0_BUILD)/equivalence)
	cp $< $@

# SIGN-OFF
SIGNOFF_B0_CONFIG ?= signoff/$(DESIGN)_b0.toml
SIGNOFF_B0_OUT    ?= build/signoff/$(DESIGN)_b0
signoff-b0-full: bench-edges
	$(SIGNOFF) run $(SIGNOFF_B0_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) -D a0=$(B0_FROM) -D b0=$(B0_BUILD) \
	  --out $(SIGNOFF_B0_OUT)

# B0 CHECKS
# The targets that sign-off does not measure, on B0's DEF against A0's: flops and macros in place,
# the share of touched instances, then the A0 target checks, the scan shift and the four-state reset
# on B0's layout and netlist. The chains keep the lengths that the stitching reported, since the
# reorder after the tree moves flops only within a chain.
B0_CHECK_DEF   ?= $(B0_FINAL)/6_final.def
B0_CHECKS      := $(B0_BUILD)/checks
B0_SCAN_REPORT := $(call ORFS_LOGS,$(B0_FROM)/orfs)/3_3_place_gp.log
B0_TARGET_ARGS := TARGET_DEF=$(B0_CHECK_DEF) TARGET_FINAL_DEF=$(B0_FINAL)/6_final.def SIGNOFF_OUT=$(SIGNOFF_B0_OUT) \
                  TARGET_BUILD=$(B0_BUILD)/target_checks SDC=$(B0_SDC)

check-b0: check-b0-frozen check-b0-touched check-b0-targets check-b0-scan check-b0-reset-x

check-b0-frozen:
	$(PYTHON_EXE) checks/eco_changes.py frozen --before $(A0_FINAL)/6_final.def --after $(B0_CHECK_DEF)

check-b0-touched:
	$(PYTHON_EXE) checks/eco_changes.py touched --before $(A0_FINAL)/6_final.def --after $(B0_CHECK_DEF)

check-b0-targets:
	$(MAKE) --no-print-directory check-clocks check-vt check-hold-buffers $(B0_TARGET_ARGS)

check-b0-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(B0_FINAL)/6_final.v SCAN_REPORT=$(B0_SCAN_REPORT) \
	  CHECKS_BUILD=$(B0_CHECKS)

check-b0-reset-x:
	$(MAKE) --no-print-directory check-reset-x-netlist SCAN_NETLIST=$(B0_FINAL)/6_final.v CHECKS_BUILD=$(B0_CHECKS)

# FAILING CASES
# Each B0 check on a bad copy of B0's DEF or netlist, made by a script from tests/cases, must fail
# for the expected reason; the A0 target checks run their own cases on B0's DEF.
B0_CASES := $(B0_CHECKS)/cases
check-b0-cases: THREADS := $(B0_THREADS)
check-b0-cases:
	rm -rf $(B0_CASES)
	mkdir -p $(B0_CASES)
	tests/cases/eco_flop_moved.sh $(B0_FINAL)/6_final.def $(B0_CASES)/flop_moved.def
	! $(MAKE) --no-print-directory check-b0-frozen B0_CHECK_DEF=$(B0_CASES)/flop_moved.def > $(B0_CASES)/frozen.log 2>&1
	grep -m 1 '^eco-frozen: FAIL sequential .* moved' $(B0_CASES)/frozen.log
	tests/cases/eco_cells_resized.sh $(B0_FINAL)/6_final.def $(B0_CASES)/cells_resized.def
	! $(MAKE) --no-print-directory check-b0-touched B0_CHECK_DEF=$(B0_CASES)/cells_resized.def > $(B0_CASES)/touched.log 2>&1
	grep -m 1 '^eco-touched: FAIL' $(B0_CASES)/touched.log
	$(MAKE) --no-print-directory check-target-cases $(B0_TARGET_ARGS)
	! $(MAKE) --no-print-directory check-b0-scan SCAN_BREAK=tests/cases/scan_input_tied.sh > $(B0_CASES)/scan.log 2>&1
	grep -x 'scan-shift: FAIL chain 5: .*' $(B0_CASES)/scan.log
	tests/cases/eco_netlist_gate_swapped.sh $(B0_FINAL)/6_final.v $(B0_CASES)/gate_swapped.v
	status=0; $(call run-netlist-equivalence,$(A0_FINAL)/6_final.v,$(B0_CASES)/gate_swapped.v,$(B0_CASES)/equivalence) \
	  > $(B0_CASES)/equivalence.log 2>&1 || status=$$?; \
	  echo "equivalence of a netlist with one gate swapped: exit $$status (1 is a difference found)"; test $$status -eq 1
