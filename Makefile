DESIGN  := junedar_zs
BUILD   := build/$(DESIGN)
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC ?= constraints/$(DESIGN)_func.sdc

include tools/synthesis.mk tools/layout.mk
-include mk/*.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place equivalence check-floorplan picture
all: place picture equivalence check-floorplan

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
SYNTH_INPUTS := design.json $(RTL_FILES) $(SDC) $(SYNTH_TOOL_FILES)
$(eval $(call content_hash,synth,$(SYNTH_INPUTS)))

synth: $(SYNTH_DIR)/stamp
$(SYNTH_DIR)/stamp: $(BUILD)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	$(call run-synthesis,$(SYNTH_DIR))
	sha256sum $(SYNTH_NET) | cut -d' ' -f1 > $@

# FLOORPLAN AND PLACEMENT
# Macros, pins, taps, grid and the scan swap run in the flow's floorplan stages; the chains are
# stitched after the first global placement.
ORFS_WORK  := $(BUILD)/orfs
RESULTS    := $(call ORFS_RESULTS,$(ORFS_WORK))
FLOW_FILES := flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/pdn.tcl \
              flow/scan.tcl flow/export.tcl $(LAYOUT_TOOL_FILES)
$(eval $(call content_hash,floorplan,$(FLOW_FILES) $(SDC),$(SYNTH_DIR)/stamp))

floorplan: $(BUILD)/floorplan/stamp
$(BUILD)/floorplan/stamp: $(BUILD)/floorplan.sha256
	rm -rf $(ORFS_WORK)
	mkdir -p $(@D)
	$(call orfs,$(ORFS_WORK),$(SYNTH_NET),$(SDC)) do-yosys do-1_synth do-floorplan
	EXPORT_STAGE=2_floorplan EXPORT_SDC=2_floorplan $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/export.tcl)
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def $(@D)/
	sha256sum $(RESULTS)/2_floorplan.def | cut -d' ' -f1 > $@

$(eval $(call content_hash,place,flow/config.mk flow/scan.tcl flow/report_place.tcl,$(BUILD)/floorplan/stamp))

place: $(BUILD)/place/stamp
$(BUILD)/place/stamp: $(BUILD)/place.sha256
	mkdir -p $(@D)
	$(call orfs,$(ORFS_WORK),$(SYNTH_NET),$(SDC)) do-place
	EXPORT_STAGE=3_place EXPORT_SDC=3_place $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/export.tcl)
	REPORT_STAGE=3_3_place_gp $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/report_place.tcl) \
	  > $(@D)/global_place.rpt
	REPORT_STAGE=3_place REPORT_ROUTE=1 $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),$(LAYOUT_EXE),flow/report_place.tcl) \
	  > $(@D)/detailed_place.rpt
	cp $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb $(RESULTS)/3_place.def $(RESULTS)/3_place.v $(@D)/
	cp $(RESULTS)/3_place_without_scan_outputs.v $(@D)/
	sha256sum $(@D)/3_place.def | cut -d' ' -f1 > $@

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
CHECK_CONFIG ?= flow/config.mk
check-floorplan: $(BUILD)/place/stamp
	CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_FLOORPLAN_DEF=$(abspath $(CHECK_FLOORPLAN_DEF)) \
	  $(call orfs-run,$(ORFS_WORK),$(SYNTH_NET),$(SDC),openroad,checks/floorplan_check.tcl) \
	  DESIGN_CONFIG=$(abspath $(CHECK_CONFIG))
