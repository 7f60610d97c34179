# PROJECT CHECKS
# Four-state reset of the RTL (and of the placed netlist) and scan shift of the placed netlist.
# Each check has a case in tests/cases on which it must fail; check-cases shows both failures.
include tools/checks.mk

CHECKS_BUILD := $(BUILD)/checks

.PHONY: check-reset-x check-reset-x-netlist check-scan check-cases

# CELL MODELS
# The kit's models, under the name of every threshold flavour that the layout uses.
CHECK_CELLS := $(CHECKS_BUILD)/cells/cells.f
$(CHECK_CELLS): checks/scan_shift.py
	$(PYTHON_EXE) checks/scan_shift.py cells --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(@D)

# FOUR-STATE RESET
# RESET_X_PATCH applies a patch from tests/cases to a copy of the RTL.
RESET_X_PATCH ?=
RESET_X_BUILD := $(CHECKS_BUILD)/reset_x$(if $(RESET_X_PATCH),_$(basename $(notdir $(RESET_X_PATCH))))
RESET_X_SCENARIOS := power_up core_alone control_alone
RESET_X_RTL := $(if $(RESET_X_PATCH),$(addprefix $(RESET_X_BUILD)/,$(RTL_FILES)),$(RTL_FILES))
RESET_X_FILES := $(RESET_X_RTL) sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v checks/reset_xsim_tb.sv

$(RESET_X_BUILD)/files.f: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	$(if $(RESET_X_PATCH),cp -r rtl $(@D)/ && patch -s -d $(@D) -p1 < $(RESET_X_PATCH))
	printf '%s\n' $(abspath $(RESET_X_FILES)) > $@

check-reset-x: $(RESET_X_SCENARIOS:%=check-reset-x-%)

$(RESET_X_SCENARIOS:%=check-reset-x-%): check-reset-x-%: $(RESET_X_BUILD)/files.f
	$(call run-reset-x,$<,$*,$(RESET_X_BUILD)/$*.log)

# The same bench on the placed netlist, whose clock gates are the kit's cells.
SCAN_NETLIST ?= $(BUILD)/place/3_place.v
RESET_X_NETLIST_BUILD := $(CHECKS_BUILD)/reset_x_netlist

check-reset-x-netlist: $(SCAN_NETLIST) $(CHECK_CELLS)
	rm -rf $(RESET_X_NETLIST_BUILD)
	mkdir -p $(RESET_X_NETLIST_BUILD)
	{ cat $(CHECK_CELLS); printf '%s\n' $(abspath sim/fakeram_256x64.v $(SCAN_NETLIST) checks/reset_xsim_tb.sv); } \
	  > $(RESET_X_NETLIST_BUILD)/files.f
	$(foreach scenario,$(RESET_X_SCENARIOS),$(call run-reset-x,$(RESET_X_NETLIST_BUILD)/files.f,$(scenario),$(RESET_X_NETLIST_BUILD)/$(scenario).log,$(RESET_X_NETLIST_OPTIONS)) &&) true

# SCAN SHIFT
# The netlist and the stitching log come from the placement; SCAN_BREAK names a script from
# tests/cases that writes a broken copy of the netlist.
SCAN_REPORT ?= $(call ORFS_LOGS,$(BUILD)/orfs)/3_3_place_gp.log
SCAN_BREAK  ?=
SCAN_BUILD  := $(CHECKS_BUILD)/scan$(if $(SCAN_BREAK),_$(basename $(notdir $(SCAN_BREAK))))

check-scan: $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECK_CELLS)
	rm -rf $(SCAN_BUILD)
	mkdir -p $(SCAN_BUILD)
	$(if $(SCAN_BREAK),$(SCAN_BREAK) $(SCAN_NETLIST) $(SCAN_BUILD)/netlist.v,cp $(SCAN_NETLIST) $(SCAN_BUILD)/netlist.v)
	$(PYTHON_EXE) checks/scan_shift.py patterns --report $(SCAN_REPORT) --out $(SCAN_BUILD)/patterns.hex
	{ cat $(CHECK_CELLS); printf '%s\n' $(abspath sim/fakeram_256x64.v $(SCAN_BUILD)/netlist.v checks/scan_shift_tb.sv); } \
	  > $(SCAN_BUILD)/files.f
	$(call run-scan-shift,$(SCAN_BUILD)/files.f,+patterns=$(abspath $(SCAN_BUILD)/patterns.hex) \
	  +responses=$(abspath $(SCAN_BUILD)/responses.txt) +cycles=$$(wc -l < $(SCAN_BUILD)/patterns.hex),$(SCAN_BUILD)/sim.log)
	$(PYTHON_EXE) checks/scan_shift.py verify --report $(SCAN_REPORT) --responses $(SCAN_BUILD)/responses.txt

# FAILING CASES
# Passes only when each check fails on its case, and for the expected reason; the extra bench's case
# is in mk/bench.mk.
check-cases: bench-edges-case
	mkdir -p $(CHECKS_BUILD)
	! $(MAKE) --no-print-directory check-reset-x RESET_X_PATCH=tests/cases/reset_x_control_regs.patch \
	  > $(CHECKS_BUILD)/case_reset_x.log 2>&1
	grep 'unknown outputs' $(CHECKS_BUILD)/case_reset_x.log | grep -m 1 ctl_awready
	! $(MAKE) --no-print-directory check-scan SCAN_BREAK=tests/cases/scan_chain_break.sh \
	  > $(CHECKS_BUILD)/case_scan.log 2>&1
	grep -x 'scan-shift: FAIL chain 5: .*' $(CHECKS_BUILD)/case_scan.log
