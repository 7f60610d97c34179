# TARGET CHECKS
# The targets that sign-off does not measure: the clock tree, the SLVT share, the hold-buffer area
# and the B0 margins of the A0 database. Each is an OpenROAD script on the newest DEF of the flow,
# since OpenROAD cannot read the router's own database.
TARGET_BUILD   := $(BUILD)/target_checks
TARGET_THREADS := 4
TARGET_FINAL_DEF := $(BUILD)/final/6_final.def
TARGET_DEF ?= $(firstword $(wildcard $(TARGET_FINAL_DEF) $(BUILD)/route/5_route.def $(BUILD)/cts/4_cts.def) \
                $(BUILD)/place/3_place.def)
TARGET_LOGS := $(TARGET_BUILD)/$(basename $(notdir $(TARGET_DEF)))
CLOCK_CORNERS ?= SS TT FF
B0_CORNERS    ?= SS FF

# Parasitics of a corner: sign-off's extraction when the DEF is the one that it read and the SPEF is
# newer, else the flow's SPEF of the same name beside the DEF, else none, and the scripts estimate
# them from placement. $(1): corner.
TARGET_SIGNOFF_SPEF := $(or $(SIGNOFF_OUT),build/signoff/$(DESIGN))/parasitics
define target-spef
$$(if [ "$(TARGET_DEF)" = "$(TARGET_FINAL_DEF)" ] && [ $(TARGET_SIGNOFF_SPEF)/$(1).spef -nt $(TARGET_DEF) ]; then \
  echo $(abspath $(TARGET_SIGNOFF_SPEF))/$(1).spef; \
  elif [ -f $(basename $(TARGET_DEF)).spef ]; then echo $(abspath $(basename $(TARGET_DEF)).spef); fi)
endef

# $(1): script, $(2): corner, $(3): threads.
define target-run
CHECK_DEF=$(abspath $(TARGET_DEF)) CHECK_SDC=$(abspath $(SDC)) CHECK_CORNER=$(2) CHECK_SPEF="$(call target-spef,$(2))" \
  CHECK_LEAD_RANGE='$(BANK_LEAD_RANGE)' \
  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit -threads $(or $(3),$(TARGET_THREADS)) $(abspath $(1))
endef

.PHONY: check-targets check-clocks check-vt check-hold-buffers check-b0-margins check-target-cases
# A0 is also timed against the B0 limits; the speed grade has them from its start.
check-targets: check-clocks check-vt check-hold-buffers $(if $(filter $(DESIGN),$(LEVEL)),check-b0-margins)

# CLOCK TREE
# Skew, insertion delay, balance of the two clocks, SRAM lead and clock transition. The corners run
# side by side, one session and one thread each.
check-clocks:
	@mkdir -p $(TARGET_LOGS)
	@echo "check-clocks: $(TARGET_DEF)"
	@for corner in $(CLOCK_CORNERS); do \
	  $(call target-run,checks/clocks.tcl,$$corner,1) > $(TARGET_LOGS)/clocks_$$corner.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  grep -E '^(PASS|FAIL|clk:|ctrl_clk:|clocks:|Error)' $(TARGET_LOGS)/clocks_$$corner.log; \
	  grep -qx "clocks: PASS at $$corner" $(TARGET_LOGS)/clocks_$$corner.log || status=1; \
	done; \
	test $$status -eq 0

# SLVT SHARE
check-vt:
	@mkdir -p $(TARGET_LOGS)
	@echo "check-vt: $(TARGET_DEF)"
	@$(call target-run,checks/vt_share.tcl,TT) > $(TARGET_LOGS)/vt_share.log 2>&1; \
	grep -E '^(  |vt-share:|Error)' $(TARGET_LOGS)/vt_share.log; \
	grep -q '^vt-share: PASS' $(TARGET_LOGS)/vt_share.log

# HOLD-BUFFER AREA
check-hold-buffers:
	@mkdir -p $(TARGET_LOGS)
	@echo "check-hold-buffers: $(TARGET_DEF)"
	@$(call target-run,checks/hold_buffers.tcl,TT) > $(TARGET_LOGS)/hold_buffers.log 2>&1; \
	grep -E '^(  |hold-buffers:|Error)' $(TARGET_LOGS)/hold_buffers.log; \
	grep -q '^hold-buffers: PASS' $(TARGET_LOGS)/hold_buffers.log

# B0 MARGINS
# The A0 database timed against the B0 limits, one corner a session; the last session counts the
# touches that an ECO would need over all of them.
check-b0-margins:
	@rm -rf $(TARGET_LOGS)/b0
	@mkdir -p $(TARGET_LOGS)/b0
	@echo "check-b0-margins: $(TARGET_DEF)"
	@status=0; \
	for corner in $(B0_CORNERS); do \
	  CHECK_OUT=$(abspath $(TARGET_LOGS)/b0) CHECK_CORNERS="$(B0_CORNERS)" $(call target-run,checks/b0_margins.tcl,$$corner) \
	    > $(TARGET_LOGS)/b0/$$corner.log 2>&1 || status=1; \
	  grep -E '^(b0-margins:|worst slack|tns|Error)' $(TARGET_LOGS)/b0/$$corner.log; \
	done; \
	test $$status -eq 0 && grep -q '^b0-margins: PASS' $(TARGET_LOGS)/b0/$(lastword $(B0_CORNERS)).log

# FAILING CASES
# Each check runs on a bad copy of the newest DEF, made by a script from tests/cases, and must fail
# for the expected reason.
TARGET_CASES := $(TARGET_BUILD)/cases
check-target-cases:
	@mkdir -p $(TARGET_CASES)
	tests/cases/clock_leaf_downsized.sh $(TARGET_DEF) $(TARGET_CASES)/clock_leaf_downsized.def
	! $(MAKE) --no-print-directory check-clocks TARGET_DEF=$(TARGET_CASES)/clock_leaf_downsized.def CLOCK_CORNERS=SS \
	  > $(TARGET_CASES)/clocks.log 2>&1
	grep -m 1 '^FAIL clock_transition' $(TARGET_CASES)/clocks.log
	tests/cases/bank_clock_delayed.sh $(TARGET_DEF) $(TARGET_CASES)/bank_clock_delayed.def
	! $(MAKE) --no-print-directory check-clocks TARGET_DEF=$(TARGET_CASES)/bank_clock_delayed.def CLOCK_CORNERS=SS \
	  > $(TARGET_CASES)/bank_lead.log 2>&1
	grep -m 1 '^FAIL bank_lead' $(TARGET_CASES)/bank_lead.log
	tests/cases/slvt_everywhere.sh $(TARGET_DEF) $(TARGET_CASES)/slvt_everywhere.def
	! $(MAKE) --no-print-directory check-vt TARGET_DEF=$(TARGET_CASES)/slvt_everywhere.def > $(TARGET_CASES)/vt.log 2>&1
	grep -m 1 '^vt-share: FAIL SLVT' $(TARGET_CASES)/vt.log
	tests/cases/hold_repair_overgrown.sh $(TARGET_DEF) $(TARGET_CASES)/hold_repair_overgrown.def
	! $(MAKE) --no-print-directory check-hold-buffers TARGET_DEF=$(TARGET_CASES)/hold_repair_overgrown.def \
	  > $(TARGET_CASES)/hold_buffers.log 2>&1
	grep -m 1 '^hold-buffers: FAIL' $(TARGET_CASES)/hold_buffers.log
	tests/cases/repair_drivers_downsized.sh $(TARGET_DEF) $(TARGET_CASES)/repair_drivers_downsized.def
	! $(MAKE) --no-print-directory check-b0-margins TARGET_DEF=$(TARGET_CASES)/repair_drivers_downsized.def B0_CORNERS=SS \
	  > $(TARGET_CASES)/b0_margins.log 2>&1
	grep -m 1 '^b0-margins: FAIL' $(TARGET_CASES)/b0_margins.log
