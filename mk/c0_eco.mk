# C0 FUNCTIONAL ECO
# C0's logic goes into B0's routed database as a patch: the endpoints whose cones differ between B0's
# netlist and C0's synthesized one, their cones copied from C0's netlist, the new flops as scan flops
# on the tree and in the chains, the dead logic swept. The patched netlist is proved equal to C0's
# synthesized one before it is placed, repaired in both modes and routed. C0_FROM is B0's build folder.
include tools/c0_eco.mk

C0_FROM       ?= build/$(DESIGN)_b0
C0_THREADS    := 4
C0_FUNC_SDC   := constraints/$(C0_LEVEL)_func.sdc
C0_SHIFT_SDC  := constraints/$(C0_LEVEL)_shift.sdc
C0_START      := $(C0_FROM)/final
C0_SYNTH_NET  := $(C0_BUILD)/synth/$(DESIGN).v
C0_POINTS     := $(C0_BUILD)/patch_points.txt
C0_PATCH_DIR  := $(C0_BUILD)/patch
C0_EDIT_DIR   := $(C0_BUILD)/edit
C0_PROOF_DIR  := $(C0_BUILD)/proof
C0_WORK       := $(C0_BUILD)/orfs
C0_RESULTS    := $(call ORFS_RESULTS,$(C0_WORK))
C0_REPORTS    := $(C0_WORK)/reports/asap7/$(DESIGN)/base
C0_LOGS       := $(call ORFS_LOGS,$(C0_WORK))
C0_FINAL      := $(C0_BUILD)/final
C0_SCAN_REPORT := $(C0_EDIT_DIR)/scan_chains.rpt
C0_NETLIST_FILES := eco/c0_netlist.py

.PHONY: c0-points c0-patch c0-edit c0-proof c0-eco check-c0-scan check-c0-clocks

# The stage's targets are C0's own folders, so they stand only outside the C0 level, whose flow
# targets share them.
ifneq ($(LEVEL),$(C0_LEVEL))

# CONTENT HASHES
# As the Makefile's content_hash, in C0's folder. $(1): stage, $(2): input files, $(3): stamp before.
define c0-content-hash
$(C0_BUILD)/$(1).sha256: $(2) $(3) FORCE
	@mkdir -p $$(@D)
	@cat $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "c0 $(1): inputs changed"; fi
endef

# C0's synthesis is a stage of its own level, brought up to date on every call.
$(C0_BUILD)/synth/stamp: FORCE
	$(MAKE) --no-print-directory c0-synth

# PATCH POINTS
# Both netlists without the scan outputs, and with the new registers cut into inputs, so that the
# check pairs the rest by name and lists every compare point that differs.
$(eval $(call c0-content-hash,points,eco/c0_points.py $(C0_NETLIST_FILES) $(C0_ECO_TOOL_FILES),$(C0_START)/stamp $(C0_BUILD)/synth/stamp))

c0-points: $(C0_POINTS)
$(C0_POINTS): THREADS := $(C0_THREADS)
$(C0_POINTS): $(C0_BUILD)/points.sha256
	rm -rf $(C0_BUILD)/points
	$(PYTHON_EXE) eco/c0_points.py prepare --before $(C0_START)/6_final.v --after $(C0_SYNTH_NET) \
	  --lib-dir $(SYNTH_LIB_DIR) --remove-port scan_out --out $(C0_BUILD)/points/in
	$(call run-c0-equivalence,points,$(C0_BUILD)/points/in/before.v,$(C0_BUILD)/points/in/after.v,$(C0_BUILD)/points/check)
	$(PYTHON_EXE) eco/c0_points.py list --report $(C0_BUILD)/points/check/report.json \
	  --cuts $(C0_BUILD)/points/in/cuts.txt --netlist $(C0_BUILD)/points/in/after.v --macro-lib $(SYNTH_MACRO_LIB) \
	  --out $@.new
	mv $@.new $@

# CONES
# Each point's cone from C0's netlist, down to registers, ports, banks and the nets of B0 that a
# solver proves equal to a net of the cone.
$(eval $(call c0-content-hash,patch,eco/c0_patch.py $(C0_NETLIST_FILES),$(C0_POINTS) $(C0_START)/stamp $(C0_BUILD)/synth/stamp))

c0-patch: $(C0_PATCH_DIR)/stamp
$(C0_PATCH_DIR)/stamp: $(C0_BUILD)/patch.sha256
	rm -rf $(C0_PATCH_DIR)
	mkdir -p $(C0_PATCH_DIR)
	$(PYTHON_EXE) eco/c0_patch.py --before $(C0_START)/6_final.v --after $(C0_SYNTH_NET) --points $(C0_POINTS) \
	  --lib-dir $(SYNTH_LIB_DIR) --out $(C0_PATCH_DIR)/patch.txt > $(C0_PATCH_DIR)/patch.log
	cat $(C0_PATCH_DIR)/patch.log
	sha256sum $(C0_PATCH_DIR)/patch.txt | cut -d' ' -f1 > $@

# DATABASE EDIT
# The router puts the patch into B0's database, clocks and stitches the new flops and sweeps the dead
# logic, and writes the netlist for the proof. Nothing is placed legally yet. B0's parasitics are kept
# for the nets whose pins the patch left alone.
C0_EDIT_ODB := $(C0_EDIT_DIR)/c0_edit.odb
$(eval $(call c0-content-hash,edit,eco/c0_edit.tcl eco/c0_spef.py flow/config.mk $(LAYOUT_TOOL_FILES),$(C0_PATCH_DIR)/stamp $(C0_START)/stamp))

c0-edit: $(C0_EDIT_DIR)/stamp
$(C0_EDIT_DIR)/stamp: THREADS := $(C0_THREADS)
$(C0_EDIT_DIR)/stamp: $(C0_BUILD)/edit.sha256
	rm -rf $(C0_EDIT_DIR) $(C0_WORK)
	mkdir -p $(C0_EDIT_DIR)
	C0_START_ODB=$(abspath $(C0_START)/6_final.odb) C0_PATCH=$(abspath $(C0_PATCH_DIR)/patch.txt) \
	  C0_EDIT_ODB=$(abspath $(C0_EDIT_ODB)) C0_EDIT_NETLIST=$(abspath $(C0_EDIT_DIR)/c0_edit.v) \
	  C0_SCAN_REPORT=$(abspath $(C0_SCAN_REPORT)) C0_CHANGES=$(abspath $(C0_EDIT_DIR)/changes.rpt) \
	  C0_TOUCHED=$(abspath $(C0_EDIT_DIR)/touched_nets.txt) C0_START_CELLS=$(abspath $(C0_EDIT_DIR)/start_cells.txt) \
	  $(call orfs-run,$(C0_WORK),$(C0_START)/6_final.v,$(C0_FUNC_SDC),$(LAYOUT_EXE),eco/c0_edit.tcl)
	cp $(C0_LOGS)/c0_edit.log $(C0_EDIT_DIR)/
	$(PYTHON_EXE) eco/c0_spef.py --spef $(C0_START)/6_final.spef --touched $(C0_EDIT_DIR)/touched_nets.txt \
	  --out $(C0_EDIT_DIR)/untouched.spef
	sha256sum $(C0_EDIT_DIR)/c0_edit.v | cut -d' ' -f1 > $@

# PROOF
# The patched netlist against C0's synthesized netlist, register by register, with scan_en held at 0
# and the scan outputs removed from both. Only an equivalent verdict passes.
$(eval $(call c0-content-hash,proof,eco/c0_points.py $(C0_NETLIST_FILES) $(C0_ECO_TOOL_FILES),$(C0_EDIT_DIR)/stamp $(C0_BUILD)/synth/stamp))

c0-proof: $(C0_PROOF_DIR)/stamp
$(C0_PROOF_DIR)/stamp: THREADS := $(C0_THREADS)
$(C0_PROOF_DIR)/stamp: $(C0_BUILD)/proof.sha256
	rm -rf $(C0_PROOF_DIR)
	$(PYTHON_EXE) eco/c0_points.py prepare --before $(C0_EDIT_DIR)/c0_edit.v --after $(C0_SYNTH_NET) \
	  --lib-dir $(SYNTH_LIB_DIR) --remove-port scan_out --no-cuts --out $(C0_PROOF_DIR)/in
	$(call run-c0-equivalence,proof,$(C0_PROOF_DIR)/in/before.v,$(C0_PROOF_DIR)/in/after.v,$(C0_PROOF_DIR)/check)
	grep -h 'Verdict' $(C0_PROOF_DIR)/check/run.log > $(C0_PROOF_DIR)/verdict.txt
	cp $< $@

# ECO
# Placement of the patch with every start cell locked, the spare cells, repair in both modes on the
# routed database's extraction (B0's SPEF; new nets estimated), then routing, fill and the stock
# final stage and GDS merge, as for B0. Any marker left by detailed routing fails the stage.
C0_SPARES := $(wildcard eco/c0_spares.tcl)
C0_ECO_FILES := eco/c0_eco.tcl $(C0_SPARES) $(C0_FUNC_SDC) $(C0_SHIFT_SDC) constraints/$(DESIGN)_b0_func.sdc \
                constraints/$(DESIGN)_b0_shift.sdc $(SDC) $(SHIFT_SDC) flow/config.mk flow/global_route.tcl \
                flow/final.tcl mk/c0_eco.mk $(LAYOUT_TOOL_FILES)
$(eval $(call c0-content-hash,eco,$(C0_ECO_FILES),$(C0_PROOF_DIR)/stamp))

c0-eco: $(C0_FINAL)/stamp
$(C0_FINAL)/stamp: THREADS := $(C0_THREADS)
$(C0_FINAL)/stamp: $(C0_BUILD)/eco.sha256
	rm -rf $(C0_FINAL) $(C0_RESULTS)/6_* $(C0_REPORTS)/c0_eco* $(C0_LOGS)/c0_eco.log $(C0_LOGS)/6_*
	mkdir -p $(C0_FINAL)
	C0_EDIT_ODB=$(abspath $(C0_EDIT_ODB)) C0_FUNC_SDC=$(abspath $(C0_FUNC_SDC)) C0_SHIFT_SDC=$(abspath $(C0_SHIFT_SDC)) \
	  C0_UNTOUCHED_SPEF=$(abspath $(C0_EDIT_DIR)/untouched.spef) C0_TOUCHED=$(abspath $(C0_EDIT_DIR)/touched_nets.txt) \
	  C0_START_CELLS=$(abspath $(C0_EDIT_DIR)/start_cells.txt) C0_SPARES=$(if $(C0_SPARES),$(abspath $(C0_SPARES))) \
	  $(call orfs-run,$(C0_WORK),$(C0_EDIT_DIR)/c0_edit.v,$(C0_FUNC_SDC),$(LAYOUT_EXE),eco/c0_eco.tcl)
	@if grep -q 'violation type' $(C0_REPORTS)/c0_eco_drc.rpt; then \
	  echo "c0-eco: $$(grep -c 'violation type' $(C0_REPORTS)/c0_eco_drc.rpt) detailed-routing violations"; exit 1; fi
	$(call orfs,$(C0_WORK),$(C0_EDIT_DIR)/c0_edit.v,$(C0_FUNC_SDC)) do-6_report do-gds
	cp $(C0_RESULTS)/6_final.odb $(C0_RESULTS)/6_final.def $(C0_RESULTS)/6_final.gds $(C0_RESULTS)/6_final.v \
	  $(C0_RESULTS)/6_final.spef $(C0_FINAL)/
	cp $(C0_RESULTS)/6_1_fill.sdc $(C0_FINAL)/6_final.sdc
	cp $(C0_LOGS)/c0_eco.log $(C0_LOGS)/6_report.log $(C0_REPORTS)/c0_eco.rpt $(C0_REPORTS)/c0_eco_drc.rpt $(C0_FINAL)/
	cp $(C0_POINTS) $(C0_SCAN_REPORT) $(C0_EDIT_DIR)/changes.rpt $(C0_PROOF_DIR)/verdict.txt $(C0_FINAL)/
	PICTURE_DEF=$(abspath $(C0_FINAL)/6_final.def) PICTURE_PNG=$(abspath $(C0_FINAL)/layout.png) QT_QPA_PLATFORM=offscreen \
	  $(call orfs-run,$(C0_WORK),$(C0_EDIT_DIR)/c0_edit.v,$(C0_FUNC_SDC),openroad,flow/picture.tcl)
	sha256sum $(C0_FINAL)/6_final.def | cut -d' ' -f1 > $@

# TIMING AGAINST THE C0 LIMITS
# B0 before and C0 after the ECO, each with its own extraction, in both modes at SS and FF, by B0's
# timing script with C0's constraints. $(1): DEF, $(2): SPEF, $(3): log folder.
define c0-timing
	@rm -rf $(3)
	@mkdir -p $(3)
	@for mode in func shift; do for corner in SS FF; do \
	  CHECK_DEF=$(abspath $(1)) CHECK_SPEF=$(abspath $(2)) CHECK_SDC=$(abspath constraints/$(C0_LEVEL)_$$mode.sdc) \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -exit -threads 1 $(abspath eco/b0_timing.tcl) > $(3)/$${mode}_$${corner}.log 2>&1 & \
	done; done; \
	wait; \
	status=0; \
	for log in $(3)/func_SS.log $(3)/func_FF.log $(3)/shift_SS.log $(3)/shift_FF.log; do \
	  grep -E '^(b0-timing:|Error)' $$log | sed 's/^b0-timing:/c0-timing:/'; \
	  grep -q 'transition [0-9]* nets over 100 ps in all' $$log || { echo "c0-timing: $$log is incomplete"; status=1; }; \
	done; \
	test $$status -eq 0
endef

.PHONY: c0-timing-before c0-timing-after
c0-timing-before:
	$(call c0-timing,$(C0_START)/6_final.def,$(C0_START)/6_final.spef,$(C0_BUILD)/timing/b0)

c0-timing-after:
	$(call c0-timing,$(C0_FINAL)/6_final.def,$(C0_FINAL)/6_final.spef,$(C0_BUILD)/timing/c0)

# C0 CHECKS
# The scan shift through the chains as the edit left them, on C0's routed netlist, and the clock check
# on C0's layout with B0's bank lead range.
check-c0-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(C0_FINAL)/6_final.v SCAN_REPORT=$(C0_SCAN_REPORT) \
	  CHECKS_BUILD=$(C0_BUILD)/checks

check-c0-clocks:
	$(MAKE) --no-print-directory check-clocks TARGET_DEF=$(C0_FINAL)/6_final.def TARGET_FINAL_DEF=$(C0_FINAL)/6_final.def \
	  SIGNOFF_OUT=build/signoff/$(C0_LEVEL) TARGET_BUILD=$(C0_BUILD)/target_checks SDC=$(C0_FUNC_SDC)
endif
