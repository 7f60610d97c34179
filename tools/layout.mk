# LAYOUT
# The stock flow runs its stages on the router, from the synthesized netlist.
LAYOUT_EXE   := $(shell command -v laypnr)
FLOW_HOME    ?= /opt/orfs/flow
LAYOUT_TOOL_FILES := tools/layout.mk

# DFFHQx4 has no scan twin; the platform sets DONT_USE_CELLS itself, so it is given here.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# $(1): ORFS work folder, $(2): netlist, $(3): SDC, then the targets.
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	  WORK_HOME=$(abspath $(1)) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
	  SYNTH_NETLIST_FILES=$(abspath $(2)) SDC_FILE=$(abspath $(3)) \
	  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'
endef

# An OpenROAD script in the flow's setting, on the router or on OpenROAD itself.
define orfs-run
	$(call orfs,$(1),$(2),$(3)) OPENROAD_EXE=$(4) RUN_SCRIPT=$(abspath $(5)) RUN_LOG_NAME_STEM=$(basename $(notdir $(5))) run
endef

ORFS_RESULTS = $(1)/results/asap7/$(DESIGN)/base
ORFS_LOGS    = $(1)/logs/asap7/$(DESIGN)/base

# Tracks over the adjusted capacity that global routing reports last in a log, 0 when it reports none.
# $(1): log of the global routing stage.
define route-overflow
$$(grep 'GRT-9010' $(1) | tail -1 | sed -n 's/.* by \([0-9]*\) tracks.*/\1/p' | grep . || echo 0)
endef
