# C0 STEPPING
# C0 adds the flush-and-resolve end operation as an all-layer ECO on B0's routed database. Its RTL,
# bench and reference model are copies of the frozen files with the patches in eco/ applied, so that
# rtl/, tb/ and model/ stay as A0, B0 and the speed grade were signed off with. The bench also takes
# the loads at the edges of the resolved image's reach from tests/bench_image_edges.patch, as the extra
# bench of the other levels does. The copies are named by C0's design file, which synthesis and
# sign-off read.
C0_LEVEL   := $(DESIGN)_c0
C0_BUILD   := build/$(C0_LEVEL)
C0_SRC     := $(C0_BUILD)/src
C0_PATCHES := eco/c0_rtl.patch eco/c0_bench.patch tests/bench_image_edges.patch
C0_BASE    := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))

.PHONY: c0-src c0-synth

# PATCHED SOURCES
# Written again only when the frozen files or the patches change in content.
$(C0_BUILD)/src.sha256: $(C0_BASE) $(C0_PATCHES) mk/c0.mk FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "c0 src: inputs changed"; fi

c0-src: $(C0_SRC)/stamp
$(C0_SRC)/stamp: $(C0_BUILD)/src.sha256
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	cp -r rtl tb model $(C0_SRC)/
	$(foreach patch,$(C0_PATCHES),patch -s -d $(C0_SRC) -p1 --no-backup-if-mismatch < $(patch) &&) true
	cp $< $@

$(C0_SRC)/rtl/%.sv $(C0_SRC)/tb/%.sv $(C0_SRC)/model/%.sv: $(C0_SRC)/stamp
	@test -f $@

# SYNTHESIS
# C0's netlist is synthesized as A0's was, with C0's constraints, into C0's own build folder.
c0-synth: c0-src
	$(MAKE) --no-print-directory synth LEVEL=$(C0_LEVEL)

# SIGN-OFF
SIGNOFF_C0_CONFIG ?= signoff/$(C0_LEVEL).toml
SIGNOFF_C0_OUT    ?= build/signoff/$(C0_LEVEL)
.PHONY: signoff-c0-full views-c0
signoff-c0-full: c0-src
	$(SIGNOFF) run $(SIGNOFF_C0_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) -D b0=build/$(DESIGN)_b0 -D c0=$(C0_BUILD) \
	  --out $(SIGNOFF_C0_OUT)

# HAND-OFF VIEWS
views-c0:
	$(MAKE) --no-print-directory views VIEWS_DB=$(C0_BUILD)/final VIEWS_OUT=build/views/$(C0_LEVEL) \
	  VIEWS_FUNC_SDC=constraints/$(C0_LEVEL)_func.sdc VIEWS_SHIFT_SDC=constraints/$(C0_LEVEL)_shift.sdc

# PICTURE
# C0's routed layout without wires, with the patch's cells and the spare cells marked. runs/layout_c0.png
# is made from it, 640 pixels wide and 32 colours.
.PHONY: c0-picture readme-picture-c0
c0-picture: $(C0_BUILD)/final/layout_marked.png
$(C0_BUILD)/final/layout_marked.png: $(C0_BUILD)/final/stamp eco/c0_picture.tcl eco/c0_picture.py
	PICTURE_DEF=$(abspath $(C0_BUILD)/final/6_final.def) PICTURE_PNG=$(abspath $(C0_BUILD)/final/layout_plain.png) \
	  PICTURE_MARKS=$(abspath $(C0_BUILD)/final/layout_marks.txt) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads 4 $(abspath eco/c0_picture.tcl) > $(C0_BUILD)/final/picture.log 2>&1
	$(PYTHON_EXE) eco/c0_picture.py --png $(C0_BUILD)/final/layout_plain.png --marks $(C0_BUILD)/final/layout_marks.txt --out $@

readme-picture-c0: $(C0_BUILD)/final/layout_marked.png
	convert $< -resize 640x -colors 32 runs/layout_c0.png

# OWN CHECKS
# Every own check of B0 on C0's routed database: spare cells and disturbance against B0, scan shift
# through the chains as the ECO left them, clocks with the bank lead, SLVT share, hold-buffer area and
# B0's margins, then the four-state reset of C0's RTL and of its routed netlist.
C0_TARGET_ARGS := TARGET_DEF=$(C0_BUILD)/final/6_final.def TARGET_FINAL_DEF=$(C0_BUILD)/final/6_final.def \
                  SIGNOFF_OUT=$(SIGNOFF_C0_OUT) TARGET_BUILD=$(C0_BUILD)/target_checks SDC=constraints/$(C0_LEVEL)_func.sdc
.PHONY: check-c0-all check-c0-targets check-c0-reset-x check-c0-reset-x-netlist
check-c0-all: check-c0 check-c0-scan check-c0-clocks check-c0-targets check-c0-reset-x check-c0-reset-x-netlist \
              check-c0-cases

check-c0-targets:
	$(MAKE) --no-print-directory check-vt check-hold-buffers check-b0-margins $(C0_TARGET_ARGS)

check-c0-reset-x: c0-src
	$(MAKE) --no-print-directory check-reset-x LEVEL=$(C0_LEVEL)

check-c0-reset-x-netlist:
	$(MAKE) --no-print-directory check-reset-x-netlist SCAN_NETLIST=$(C0_BUILD)/final/6_final.v CHECKS_BUILD=$(C0_BUILD)/checks

# BENCH CASES
# C0's bench on a bad copy of C0's RTL, made by a patch from tests/cases, must fail the named run for
# the expected reason: a load ordered against one image of a flush and resolve, the tile end taken
# before a prepare that can start, each of the four port faults of the earlier steppings put back,
# and the resolved image of a resolve and of a flush and resolve reaching one burst less. $(1): case
# patch, $(2): run, $(3): expected failure.
C0_BENCH_CASES := $(C0_BUILD)/bench_cases
define c0-bench-case
	rm -rf $(C0_BENCH_CASES)/$(basename $(notdir $(1)))
	mkdir -p $(C0_BENCH_CASES)/$(basename $(notdir $(1)))
	cp -r $(C0_SRC)/rtl $(C0_SRC)/tb $(C0_SRC)/model $(C0_BENCH_CASES)/$(basename $(notdir $(1)))/
	patch -s -d $(C0_BENCH_CASES)/$(basename $(notdir $(1))) -p1 < $(1)
	! $(MAKE) --no-print-directory sim-verilator-$(2) SIM_BUILD=$(C0_BENCH_CASES)/$(basename $(notdir $(1))) \
	  SIM_RTL="$(subst $(C0_SRC),$(C0_BENCH_CASES)/$(basename $(notdir $(1))),$(C0_RTL_FILES))" \
	  BENCH_FILES="$(subst $(C0_SRC),$(C0_BENCH_CASES)/$(basename $(notdir $(1))),$(C0_BENCH_FILES))" \
	  > $(C0_BENCH_CASES)/$(basename $(notdir $(1))).log 2>&1
	grep -m 1 '$(3)' $(C0_BENCH_CASES)/$(basename $(notdir $(1))).log

endef

C0_RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(C0_LEVEL).json"))["files"]))')
C0_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(C0_LEVEL).json"))["bench"]["files"]))')

.PHONY: c0-bench-cases
c0-bench-cases: c0-src
	$(call c0-bench-case,tests/cases/c0_overlap_one_image.patch,ordering,before the tile end and store that it must follow)
	$(call c0-bench-case,tests/cases/c0_end_first.patch,tiles,quads in buffer [01] passed while the store of buffer [01] waited)
	$(call c0-bench-case,tests/cases/c0_empty_end_takes_buffer.patch,tiles,gave near 0000 far ffff)
	$(call c0-bench-case,tests/cases/c0_config_copied_by_engine.patch,resets,expected 11100033)
	$(call c0-bench-case,tests/cases/c0_open_slot_stops_port.patch,ordering,beside eight open reservations was not taken)
	$(call c0-bench-case,tests/cases/c0_status_without_drain.patch,resets,write bursts open on L2)
	$(call c0-bench-case,tests/cases/resolve_reach_short.patch,l2,read L2 at 0e2007c000 before the tile end and store that it must follow)
	$(call c0-bench-case,tests/cases/c0_resolved_reach_short.patch,ordering,read L2 at 1d0008c000 before the tile end and store that it must follow)
