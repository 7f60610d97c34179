DESIGN  := junedar_zs
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python

# LEVELS
# A level is one implementation of the design, with its own build folder, design file, constraints and
# flow settings: junedar_zs (A0) and the speed grade junedar_zs_1150. B0 is an ECO on A0's routed
# database (mk/eco.mk), and C0 a functional ECO on B0's (mk/c0.mk), whose RTL is a patched copy that
# only synthesis reads here. Every level runs the same scripts.
LEVEL ?= $(DESIGN)
# BANK_LEAD_RANGE is the range of each bank's clock lead, in ps at each corner, that the
# specification derives for the level. FINAL_ECO names an ECO that the final stage runs on the routed
# database, with the margins of the level's flow settings.
ifeq ($(LEVEL),$(DESIGN))
DESIGN_FILE := design.json
FLOW_CONFIG := flow/config.mk
BANK_LEAD_RANGE := SS {25.0 120.0} TT {0.0 120.0} FF {15.0 70.0}
else ifeq ($(LEVEL),$(DESIGN)_c0)
DESIGN_FILE := designs/$(LEVEL).json
FLOW_CONFIG := flow/config.mk
BANK_LEAD_RANGE := SS {25.0 120.0} TT {0.0 120.0} FF {15.0 70.0}
else
DESIGN_FILE := designs/$(LEVEL).json
FLOW_CONFIG := flow/$(LEVEL).mk
BANK_LEAD_RANGE := SS {15.0 115.0} TT {0.0 115.0} FF {8.0 40.0}
FINAL_ECO := hold_eco
endif
FLOW_SETTINGS := $(sort flow/config.mk $(FLOW_CONFIG))
BUILD := build/$(LEVEL)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SDC ?= constraints/$(LEVEL)_func.sdc

include tools/synthesis.mk tools/layout.mk
-include mk/*.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final equivalence check-floorplan picture gate-cases
all: final picture equivalence check-floorplan

# CONTENT HASHES
# A stage runs again when the sha256 of its inputs changes, whatever their dates. The hash file is
# rewritten only on a change, and each stage's stamp is written last, so a failed run is redone.
# $(1): stage, $(2): input files, $(3): stamp of the stage before.
define content_hash
$(BUILD)/$(1).sha256: $(2) $(3) FORCE
	@mkdir -p $$(@D)
	@cat $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

# SYNTHESIS
SYNTH_DIR   := $(BUILD)/synth
SYNTH_NET   := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS := $(DESIGN_FILE) $(RTL_FILES) $(SDC) $(SYNTH_TOOL_FILES)
$(eval $(call content_hash,synth,$(SYNTH_INPUTS)))

synth: $(SYNTH_DIR)/stamp
$(SYNTH_DIR)/stamp: $(BUILD)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	$(call run-synthesis,$(SYNTH_DIR))
	sha256sum $(SYNTH_NET) | cut -d' ' -f1 > $@

# GATES
# Each gate reads a stage's DEF in OpenROAD and fails the stage: on a constraint query that matches
# nothing or an untimed endpoint (both modes), on an illegal macro, or on a supply pin off VDD and
# VSS or a supply net that is not joined. $(1): DEF, $(2): gate, $(3): constraint files, $(4): work folder.
SHIFT_SDC  := constraints/$(LEVEL)_shift.sdc
GATE_FILES := flow/gate_load.tcl flow/gate_constraints.tcl flow/gate_macros.tcl flow/gate_supply.tcl
define gate
	GATE_DEF=$(abspath $(1)) GATE_SDC='$(abspath $(3))' \
	  $(call orfs-run,$(or $(4),$(ORFS_WORK)),$(SYNTH_NET),$(SDC),openroad,$(2))
endef

# FLOORPLAN AND PLACEMENT
# Macros, pins, taps, grid and the scan swap run in the flow's floorplan stages; the chains are
# stitched after the first global placement.
ORFS_WORK  := $(BUILD)/orfs
RESULTS    := $(call ORFS_RESULTS,$(ORFS_WORK))
REPORTS    := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
FLOW_FILES := $(FLOW_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/pdn.tcl \
              flow/scan.tcl flow/export.tcl $(GATE_FILES) $(LAYOUT_TOOL_FILES)
$(eval $(call content_hash,floorplan,$(FLOW_FILES) $(SDC),$(SYNTH_DIR)/stamp))

floorplan: $(BUILD)/floorplan/stamp
$(BUILD)/floorplan/stamp: $(BUILD)/floorplan.sha256
	rm -rf $(ORFS_WORK)
	mkdir -p $(@D)
	$(call orfs,$(ORFS_WORK),$(SYNTH_NET),$(SDC)) do-yosys do-1_synth do-floorplan
	EXPORT_STAGE=2_floorplan EXPORT_SDC=2_floorplan $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/export.tcl)
	$(call gate,$(RESULTS)/2_floorplan.def,flow/gate_macros.tcl)
	$(call gate,$(RESULTS)/2_floorplan.def,flow/gate_supply.tcl)
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def $(@D)/
	sha256sum $(RESULTS)/2_floorplan.def | cut -d' ' -f1 > $@

$(eval $(call content_hash,place,$(FLOW_SETTINGS) flow/scan.tcl flow/port_registers.tcl flow/post_global_place.tcl flow/report_place.tcl $(GATE_FILES) $(SHIFT_SDC),$(BUILD)/floorplan/stamp))

place: $(BUILD)/place/stamp
$(BUILD)/place/stamp: $(BUILD)/place.sha256
	mkdir -p $(@D)
	$(call orfs,$(ORFS_WORK),$(SYNTH_NET),$(SDC)) do-place
	EXPORT_STAGE=3_place EXPORT_SDC=3_place $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/export.tcl)
	$(call gate,$(RESULTS)/3_place.def,flow/gate_constraints.tcl,$(SDC))
	$(call gate,$(RESULTS)/3_place.def,flow/gate_constraints.tcl,$(SHIFT_SDC))
	$(call gate,$(RESULTS)/3_place.def,flow/gate_macros.tcl)
	$(call gate,$(RESULTS)/3_place.def,flow/gate_supply.tcl)
	REPORT_STAGE=3_3_place_gp $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/report_place.tcl) \
	  > $(@D)/global_place.rpt
	REPORT_STAGE=3_place REPORT_ROUTE=1 $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/report_place.tcl) \
	  > $(@D)/detailed_place.rpt
	cp $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb $(RESULTS)/3_place.def $(RESULTS)/3_place.v $(@D)/
	cp $(RESULTS)/3_place_without_scan_outputs.v $(@D)/
	sha256sum $(@D)/3_place.def | cut -d' ' -f1 > $@

# CLOCK TREE
# The tree, the banks hung ahead of their registers, the SDC read again with propagated clocks, and
# repair at both corners.
CTS_FILES := $(FLOW_SETTINGS) flow/cts.tcl flow/post_cts.tcl flow/report_stage.tcl flow/export.tcl
$(eval $(call content_hash,cts,$(CTS_FILES),$(BUILD)/place/stamp))

cts: $(BUILD)/cts/stamp
$(BUILD)/cts/stamp: $(BUILD)/cts.sha256
	mkdir -p $(@D)
	$(call orfs,$(ORFS_WORK),$(SYNTH_NET),$(SDC)) do-cts
	EXPORT_STAGE=4_cts EXPORT_SDC=4_cts $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/export.tcl)
	REPORT_STAGE=4_cts REPORT_PARASITICS=placement \
	  $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/report_stage.tcl) > $(@D)/cts.rpt
	cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(RESULTS)/4_cts.def $(RESULTS)/4_cts.v $(@D)/
	cp $(call ORFS_LOGS,$(ORFS_WORK))/4_1_cts.log $(@D)/
	PICTURE_DEF=$(abspath $(@D)/4_cts.def) PICTURE_PNG=$(abspath $(@D)/layout.png) QT_QPA_PLATFORM=offscreen \
	  $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),openroad,flow/picture.tcl)
	sha256sum $(@D)/4_cts.def | cut -d' ' -f1 > $@

# ROUTING
# Global routing fails the flow on any overflow (tracks over the adjusted capacity after its
# repairs), and any marker left by detailed routing fails it too.
ROUTE_FILES := $(FLOW_SETTINGS) flow/global_route.tcl flow/scan_enable.tcl flow/report_stage.tcl flow/export.tcl
$(eval $(call content_hash,route,$(ROUTE_FILES),$(BUILD)/cts/stamp))

route: $(BUILD)/route/stamp
$(BUILD)/route/stamp: $(BUILD)/route.sha256
	mkdir -p $(@D)
	rm -f $(REPORTS)/congestion*.rpt $(@D)/congestion*.rpt
	$(call orfs,$(ORFS_WORK),$(SYNTH_NET),$(SDC)) do-5_1_grt
	cp $(call ORFS_LOGS,$(ORFS_WORK))/5_1_grt.log $(@D)/
	find $(REPORTS) -maxdepth 1 -name 'congestion*.rpt' -exec cp {} $(@D)/ \;
	@overflow=$(call route-overflow,$(@D)/5_1_grt.log); \
	  echo "route: global routing overflow $$overflow tracks"; \
	  test $$overflow -eq 0
	$(call orfs,$(ORFS_WORK),$(SYNTH_NET),$(SDC)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call ORFS_LOGS,$(ORFS_WORK))/5_2_route.log $(REPORTS)/5_route_drc.rpt $(@D)/
	@if grep -q 'violation type' $(@D)/5_route_drc.rpt; then \
	  echo "route: $$(grep -c 'violation type' $(@D)/5_route_drc.rpt) detailed-routing violations"; exit 1; fi
	EXPORT_STAGE=5_route EXPORT_SDC=5_route $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/export.tcl)
	REPORT_STAGE=5_route REPORT_PARASITICS=extraction \
	  $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/report_stage.tcl) > $(@D)/route.rpt
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/5_route.def $(RESULTS)/5_route.v $(@D)/
	PICTURE_DEF=$(abspath $(@D)/5_route.def) PICTURE_PNG=$(abspath $(@D)/layout.png) QT_QPA_PLATFORM=offscreen \
	  $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),openroad,flow/picture.tcl)
	sha256sum $(@D)/5_route.def | cut -d' ' -f1 > $@

# FINAL
# Filler cells go in at the end of routing, and the platform has no metal fill rules. The final
# report runs the grid analysis, and the GDS is merged with the cell layouts. Sign-off takes the DEF.
FINAL_FILES := $(FLOW_SETTINGS) flow/final.tcl $(if $(FINAL_ECO),eco/eco.tcl $(SHIFT_SDC))
$(eval $(call content_hash,final,$(FINAL_FILES),$(BUILD)/route/stamp))

# HOLD ECO
# The flow times the functional mode, where scan_en is held at 0, so no repair sees hold from scan_en
# to the flops' SE pins in shift mode. Where the level asks for it, the final stage repairs shift-mode
# hold on the routed database with its own extraction, in a flow folder of its own, and the final
# report and GDS merge run there on the result. The ECO writes the shift constraints with its
# database, so the final report gets the functional ones back. Any marker left by detailed routing
# fails the stage.
ECO_WORK    := $(BUILD)/orfs_eco
ECO_RESULTS := $(call ORFS_RESULTS,$(ECO_WORK))
ECO_REPORTS := $(ECO_WORK)/reports/asap7/$(DESIGN)/base
FINAL_FROM  := $(if $(FINAL_ECO),$(ECO_RESULTS),$(RESULTS))

final: $(BUILD)/final/stamp
$(BUILD)/final/stamp: $(BUILD)/final.sha256
	mkdir -p $(@D)
ifeq ($(FINAL_ECO),)
	$(call orfs,$(ORFS_WORK),$(SYNTH_NET),$(SDC)) do-finish do-gds
	cp $(call ORFS_LOGS,$(ORFS_WORK))/6_report.log $(@D)/
else
	$(call orfs,$(ORFS_WORK),$(SYNTH_NET),$(SDC)) do-finish
	rm -rf $(ECO_WORK)
	ECO_START_ODB=$(abspath $(RESULTS)/6_final.odb) ECO_SDC=$(abspath $(SHIFT_SDC)) \
	  ECO_SPEF_SLOW=$(abspath $(RESULTS)/6_final.spef) ECO_SPEF_FAST=$(abspath $(RESULTS)/6_final.spef) \
	  ECO_NAME=$(FINAL_ECO) $(call orfs-run,$(ECO_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),eco/eco.tcl)
	@if grep -q 'violation type' $(ECO_REPORTS)/$(FINAL_ECO)_drc.rpt; then \
	  echo "$(FINAL_ECO): $$(grep -c 'violation type' $(ECO_REPORTS)/$(FINAL_ECO)_drc.rpt) detailed-routing violations"; exit 1; fi
	cp $(SDC) $(ECO_RESULTS)/6_1_fill.sdc
	$(call orfs,$(ECO_WORK),$(SYNTH_NET),$(SDC)) do-6_report do-gds
	cp $(SDC) $(ECO_RESULTS)/6_final.sdc
	cp $(call ORFS_LOGS,$(ECO_WORK))/eco.log $(call ORFS_LOGS,$(ECO_WORK))/6_report.log \
	  $(ECO_REPORTS)/$(FINAL_ECO).rpt $(ECO_REPORTS)/$(FINAL_ECO)_drc.rpt $(@D)/
endif
	cp $(FINAL_FROM)/6_final.odb $(FINAL_FROM)/6_final.def $(FINAL_FROM)/6_final.gds $(FINAL_FROM)/6_final.v \
	  $(FINAL_FROM)/6_final.sdc $(FINAL_FROM)/6_final.spef $(@D)/
	PICTURE_DEF=$(abspath $(@D)/6_final.def) PICTURE_PNG=$(abspath $(@D)/layout.png) QT_QPA_PLATFORM=offscreen \
	  $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),openroad,flow/picture.tcl)
	sha256sum $(@D)/6_final.def | cut -d' ' -f1 > $@

# GATE CASES
# Passes only when each gate fails on its bad input from tests/cases, for the expected reason.
GATE_CASES := $(BUILD)/gate_cases
gate-cases: $(BUILD)/place/stamp
	rm -rf $(GATE_CASES)
	mkdir -p $(GATE_CASES)
	tests/cases/sdc_without_texture_budget.sh $(SDC) $(GATE_CASES)/untimed.sdc
	! $(call gate,$(BUILD)/place/3_place.def,flow/gate_constraints.tcl,$(GATE_CASES)/untimed.sdc,$(GATE_CASES)) \
	  > $(GATE_CASES)/untimed.log 2>&1
	grep -m 1 'gate_constraints: tex_out_.* is not timed' $(GATE_CASES)/untimed.log
	! $(call gate,$(BUILD)/place/3_place.def,flow/gate_constraints.tcl,$(SDC) tests/cases/sdc_unmatched_query.sdc,$(GATE_CASES)) \
	  > $(GATE_CASES)/unmatched.log 2>&1
	grep -m 1 'gate_constraints: sdc_unmatched_query.sdc:.* matches nothing' $(GATE_CASES)/unmatched.log
	tests/cases/macro_off_grid.sh $(BUILD)/place/3_place.def $(GATE_CASES)/off_grid.def
	! $(call gate,$(GATE_CASES)/off_grid.def,flow/gate_macros.tcl,,$(GATE_CASES)) > $(GATE_CASES)/off_grid.log 2>&1
	grep -m 1 'gate_macros: .*g_bank\\\[3\\\].* off the placement grid' $(GATE_CASES)/off_grid.log
	tests/cases/supply_unconnected.sh $(BUILD)/place/3_place.def $(GATE_CASES)/supply.def
	! $(call gate,$(GATE_CASES)/supply.def,flow/gate_supply.tcl,,$(GATE_CASES)) > $(GATE_CASES)/supply.log 2>&1
	grep -m 1 'gate_supply: .*g_bank\\\[3\\\].*/VDD is on VDD_CUT, not VDD' $(GATE_CASES)/supply.log

# PICTURE
picture: $(BUILD)/place/layout.png
$(BUILD)/place/layout.png: $(BUILD)/place/stamp
	PICTURE_DEF=$(abspath $(BUILD)/place/3_place.def) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),openroad,flow/picture.tcl)

# EQUIVALENCE
# The placed netlist against the RTL, with scan held off and the scan outputs removed.
$(eval $(call content_hash,equivalence,$(EQUIVALENCE_TOOL_FILES),$(BUILD)/place/stamp))
equivalence: $(BUILD)/equivalence/stamp
$(BUILD)/equivalence/stamp: $(BUILD)/equivalence.sha256
	$(call run-equivalence,$(BUILD)/place/3_place_without_scan_outputs.v,$(SYNTH_DIR)/stages,$(BUILD)/equivalence)
	cp $< $@

# FLOORPLAN AND SCAN CHECK
# CHECK_CONFIG names a flow setting to hold the layout to; tests/cases holds settings that must fail.
CHECK_DEF ?= $(BUILD)/place/3_place.def
CHECK_FLOORPLAN_DEF ?= $(BUILD)/floorplan/2_floorplan.def
CHECK_CONFIG ?= $(FLOW_CONFIG)
check-floorplan: $(BUILD)/place/stamp
	CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_FLOORPLAN_DEF=$(abspath $(CHECK_FLOORPLAN_DEF)) \
	  $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),openroad,checks/floorplan_check.tcl) \
	  DESIGN_CONFIG=$(abspath $(CHECK_CONFIG))

# FLOORPLAN CHECK CASES
# Passes only when the check fails on each bad input from tests/cases, for the expected reason: signal
# routing allowed up to M9, and for a level that keeps its west and east pins in the lane band, a pin
# moved level with a macro row.
FLOORPLAN_CASES := $(BUILD)/floorplan_cases
LANE_BAND_PINS  := $(shell sed -n 's/^export SIDE_PINS_IN_LANE_BAND *= *//p' $(FLOW_CONFIG))
.PHONY: check-floorplan-cases
check-floorplan-cases: $(BUILD)/place/stamp
	rm -rf $(FLOORPLAN_CASES)
	mkdir -p $(FLOORPLAN_CASES)
	! $(MAKE) --no-print-directory check-floorplan CHECK_CONFIG=tests/cases/routing_layer_m9.mk \
	  > $(FLOORPLAN_CASES)/routing_layers.log 2>&1
	grep -m 1 '^FAIL  routing_settings' $(FLOORPLAN_CASES)/routing_layers.log
ifeq ($(LANE_BAND_PINS),1)
	tests/cases/side_pin_in_macro_row.sh $(CHECK_DEF) $(FLOORPLAN_CASES)/side_pin.def
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOORPLAN_CASES)/side_pin.def \
	  > $(FLOORPLAN_CASES)/side_pin.log 2>&1
	grep -m 1 '^FAIL  pin_sides .*rast_quad_valid at y .* outside the lane band' $(FLOORPLAN_CASES)/side_pin.log
endif
