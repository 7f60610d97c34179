# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF, late and early Liberty at SS, FF and TT, and the SDC of each mode,
# written from a routed database and checked. VIEWS_DB holds the final stage's files; a database of
# another stepping or level names its own folder, output and SDCs (views-b0, views-1150).
VIEWS_DB        ?= $(BUILD)/final
VIEWS_STAMP     ?= $(VIEWS_DB)/stamp
VIEWS_OUT       ?= build/views/$(DESIGN)
VIEWS_FUNC_SDC  ?= constraints/$(DESIGN)_func.sdc
VIEWS_SHIFT_SDC ?= constraints/$(DESIGN)_shift.sdc
VIEWS_THREADS   ?= 4
VIEWS_CORNERS   := SS FF TT
VIEWS_OBS_LAYERS := M1 M2 M3 M4 M5 M6 M7

# CHECK LIMITS
# Drivers with loads that a SPEF may leave unannotated, and how far an output's arrival through the
# timing models may lie from the flat design's, the latest never earlier and the earliest never later.
# The writer's own A0 model read its latest arrivals up to 2.3 ps early at SS and its earliest up to
# 41 ps late; one that counted the SDC's output loads in read up to 33 ps late, and the SS model taken
# for FF over 300 ps.
VIEWS_UNANNOTATED     ?= 0
VIEWS_MODEL_TOLERANCE ?= 20

VIEWS_BASE := $(VIEWS_OUT)/$(DESIGN)
VIEWS_WORK := $(VIEWS_OUT)/work
VIEWS_SCRIPTS := $(wildcard views/*.tcl views/*.py)
# The model sessions take longest, and the SDC sessions, which load every corner, come next, so they
# are listed first.
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib $(VIEWS_BASE)_$(corner)_early.lib)
VIEWS_FILES := $(VIEWS_MODELS) $(VIEWS_BASE)_func.sdc $(VIEWS_BASE)_shift.sdc $(VIEWS_BASE).gds $(VIEWS_BASE).lef \
               $(VIEWS_BASE).v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef)
VIEWS_CHECKS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/spef_$(corner).ok) \
                $(VIEWS_WORK)/lef.ok $(VIEWS_WORK)/liberty.ok $(VIEWS_WORK)/sdc_func.ok $(VIEWS_WORK)/sdc_shift.ok \
                $(VIEWS_WORK)/gds.ok

# An OpenROAD or OpenSTA session on one thread; the views build runs up to VIEWS_THREADS of them side
# by side. Only its own result lines are shown, or the log's end when it fails.
# $(1): openroad or sta, $(2): script, $(3): log, $(4): further environment.
define views-run
	@VIEWS_DESIGN=$(DESIGN) VIEWS_OUT=$(abspath $(VIEWS_OUT)) VIEWS_DEF=$(abspath $(VIEWS_DB))/6_final.def \
	  VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_OBS_LAYERS='$(VIEWS_OBS_LAYERS)' FLOW_HOME=$(FLOW_HOME) $(4) \
	  $(1) -no_splash -exit -threads 1 $(abspath $(2)) > $(3) 2>&1; \
	  status=$$?; grep '^views-' $(3) || test $$status -eq 0 || tail -n 20 $(3); exit $$status
endef

.PHONY: views views-b0 views-1150 views-files views-cases

views: $(VIEWS_OUT)/stamp
$(VIEWS_OUT)/stamp: $(VIEWS_STAMP) $(VIEWS_SCRIPTS) $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) mk/views.mk
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_WORK)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(VIEWS_THREADS) views-files && \
	echo "views: $(VIEWS_OUT) from $(VIEWS_DB), written and checked in $$(($$(date +%s) - start)) s"
	date -u > $@

views-b0:
	$(MAKE) --no-print-directory views VIEWS_DB=build/$(DESIGN)_b0/final VIEWS_OUT=build/views/$(DESIGN)_b0 \
	  VIEWS_FUNC_SDC=constraints/$(DESIGN)_b0_func.sdc VIEWS_SHIFT_SDC=constraints/$(DESIGN)_b0_shift.sdc

# The speed grade is a level of its own, which builds its database in its own folder.
views-1150:
	$(MAKE) --no-print-directory views LEVEL=$(DESIGN)_1150 VIEWS_DB=build/$(DESIGN)_1150/final \
	  VIEWS_OUT=build/views/$(DESIGN)_1150 VIEWS_FUNC_SDC=constraints/$(DESIGN)_1150_func.sdc \
	  VIEWS_SHIFT_SDC=constraints/$(DESIGN)_1150_shift.sdc

views-files: $(VIEWS_FILES) $(VIEWS_CHECKS)

# GDS AND NETLIST
$(VIEWS_BASE).gds: $(VIEWS_DB)/6_final.gds
	cp $< $@

$(VIEWS_BASE).v: $(VIEWS_DB)/6_final.v
	cp $< $@

# ABSTRACT
$(VIEWS_BASE).lef: $(VIEWS_DB)/6_final.def
	$(call views-run,openroad,views/abstract.tcl,$(VIEWS_WORK)/abstract.log)

# PARASITICS
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef) &: $(VIEWS_DB)/6_final.def
	$(call views-run,openroad,views/parasitics.tcl,$(VIEWS_WORK)/parasitics.log)

# TIMING MODELS
# Functional mode, one corner a session, which writes the late and the early model together. The chip
# reads the early one with read_liberty -min.
$(VIEWS_BASE)_%.lib $(VIEWS_BASE)_%_early.lib: $(VIEWS_BASE).v $(VIEWS_BASE)_%.spef
	$(call views-run,sta,views/timing_model.tcl,$(VIEWS_WORK)/timing_model_$*.log,VIEWS_CORNER=$* VIEWS_SDC=$(abspath $(VIEWS_FUNC_SDC)))

# CONSTRAINTS
$(VIEWS_BASE)_func.sdc: $(VIEWS_BASE).v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef)
	$(call views-run,sta,views/sdc.tcl,$(VIEWS_WORK)/sdc_func.log,VIEWS_MODE=func VIEWS_SDC=$(abspath $(VIEWS_FUNC_SDC)))

$(VIEWS_BASE)_shift.sdc: $(VIEWS_BASE).v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef)
	$(call views-run,sta,views/sdc.tcl,$(VIEWS_WORK)/sdc_shift.log,VIEWS_MODE=shift VIEWS_SDC=$(abspath $(VIEWS_SHIFT_SDC)))

# CHECKS
# The netlist against the DEF's pins and each SPEF against the netlist; the first corner's session
# also lists the ports for the LEF and Liberty checks.
VIEWS_PORTS := $(VIEWS_WORK)/spef_$(firstword $(VIEWS_CORNERS)).ok

$(VIEWS_WORK)/spef_%.ok: $(VIEWS_BASE).v $(VIEWS_BASE)_%.spef
	$(call views-run,sta,views/check_spef.tcl,$(VIEWS_WORK)/check_spef_$*.log,VIEWS_CORNER=$* \
	  VIEWS_CHECK_NETLIST=$(abspath $(VIEWS_BASE).v) VIEWS_CHECK_SPEF=$(abspath $(VIEWS_BASE)_$*.spef) VIEWS_UNANNOTATED=$(VIEWS_UNANNOTATED))
	touch $@

$(VIEWS_WORK)/lef.ok: $(VIEWS_BASE).lef $(VIEWS_PORTS)
	$(call views-run,openroad,views/check_lef.tcl,$(VIEWS_WORK)/check_lef.log,VIEWS_CHECK_LEF=$(abspath $(VIEWS_BASE).lef))
	touch $@

# The corners run one after another, since the last compares them. $(1): corner.
define views-check-liberty
$(call views-run,sta,views/check_liberty.tcl,$(VIEWS_WORK)/check_liberty_$(1).log,VIEWS_CORNER=$(1) \
  VIEWS_CHECK_LIB=$(abspath $(VIEWS_BASE)_$(1).lib) VIEWS_CHECK_EARLY_LIB=$(abspath $(VIEWS_BASE)_$(1)_early.lib) \
  VIEWS_MODEL_TOLERANCE=$(VIEWS_MODEL_TOLERANCE))

endef

$(VIEWS_WORK)/liberty.ok: $(VIEWS_MODELS) $(VIEWS_PORTS)
	$(foreach corner,$(VIEWS_CORNERS),$(call views-check-liberty,$(corner)))
	touch $@

$(VIEWS_WORK)/sdc_%.ok: $(VIEWS_BASE)_%.sdc
	$(call views-run,sta,views/check_sdc.tcl,$(VIEWS_WORK)/check_sdc_$*.log,VIEWS_MODE=$* VIEWS_CHECK_SDC=$(abspath $<))
	touch $@

# The SRAM stand-ins have no layout of their own.
$(VIEWS_WORK)/gds.ok: $(VIEWS_BASE).gds
	cmp $< $(VIEWS_DB)/6_final.gds
	$(PYTHON_EXE) views/check_gds.py --gds $< --def $(VIEWS_DB)/6_final.def --design $(DESIGN) --allow-empty 'fakeram_.*'
	touch $@

# FAILING CASES
# Each check runs on a bad copy of its view, made by a script from tests/cases, and must fail for
# the expected reason.
VIEWS_CASES := $(VIEWS_OUT)/cases
views-cases: $(VIEWS_OUT)/stamp
	rm -rf $(VIEWS_CASES)
	mkdir -p $(VIEWS_CASES)
	tests/cases/lef_pin_dropped.sh $(VIEWS_BASE).lef $(VIEWS_CASES)/pin_dropped.lef
	! $(MAKE) --no-print-directory views-case-lef VIEWS_CASE_LEF=$(VIEWS_CASES)/pin_dropped.lef > $(VIEWS_CASES)/lef.log 2>&1
	grep -m 1 '^views-lef: FAIL .* 1 missing' $(VIEWS_CASES)/lef.log
	tests/cases/spef_nets_dropped.sh $(VIEWS_BASE)_SS.spef $(VIEWS_CASES)/nets_dropped.spef
	! $(MAKE) --no-print-directory views-case-spef VIEWS_CASE_SPEF=$(VIEWS_CASES)/nets_dropped.spef > $(VIEWS_CASES)/spef.log 2>&1
	grep -m 1 '^views-spef: FAIL .* unannotated drivers' $(VIEWS_CASES)/spef.log
	tests/cases/liberty_fast_from_slow.sh $(VIEWS_BASE)_SS.lib $(VIEWS_CASES)/fast_from_slow.lib
	! $(MAKE) --no-print-directory views-case-liberty VIEWS_CASE_LIB=$(VIEWS_CASES)/fast_from_slow.lib > $(VIEWS_CASES)/liberty.log 2>&1
	grep -m 1 '^views-liberty: FAIL .* at FF differs from the flat design' $(VIEWS_CASES)/liberty.log
	tests/cases/liberty_early_from_late.sh $(VIEWS_BASE)_SS.lib $(VIEWS_CASES)/early_from_late.lib
	! $(MAKE) --no-print-directory views-case-liberty VIEWS_CASE_CORNER=SS VIEWS_CASE_EARLY_LIB=$(VIEWS_CASES)/early_from_late.lib \
	  > $(VIEWS_CASES)/liberty_early.log 2>&1
	grep -m 1 '^views-liberty: FAIL .* at SS gives an earliest arrival later than the flat design' $(VIEWS_CASES)/liberty_early.log
	! $(MAKE) --no-print-directory views-case-liberty VIEWS_CASE_CORNER=SS VIEWS_CASE_LIB=$(VIEWS_WORK)/model_SS.lib \
	  > $(VIEWS_CASES)/liberty_writer.log 2>&1
	grep -m 1 '^views-liberty: FAIL .* at SS gives a latest arrival earlier than the flat design' $(VIEWS_CASES)/liberty_writer.log
	tests/cases/liberty_hold_lowered.sh $(VIEWS_BASE)_SS_early.lib $(VIEWS_CASES)/hold_lowered.lib
	! $(MAKE) --no-print-directory views-case-liberty VIEWS_CASE_CORNER=SS VIEWS_CASE_EARLY_LIB=$(VIEWS_CASES)/hold_lowered.lib \
	  > $(VIEWS_CASES)/liberty_hold.log 2>&1
	grep -m 1 '^views-liberty: FAIL .* ps more hold slack at .* than the flat design' $(VIEWS_CASES)/liberty_hold.log
	tests/cases/sdc_port_renamed.sh $(VIEWS_BASE)_func.sdc $(VIEWS_CASES)/port_renamed.sdc
	! $(MAKE) --no-print-directory views-case-sdc VIEWS_CASE_SDC=$(VIEWS_CASES)/port_renamed.sdc > $(VIEWS_CASES)/sdc.log 2>&1
	grep -m 1 '^views-sdc: FAIL .* match nothing' $(VIEWS_CASES)/sdc.log
	tests/cases/gds_truncated.sh $(VIEWS_BASE).gds $(VIEWS_CASES)/truncated.gds
	! $(PYTHON_EXE) views/check_gds.py --gds $(VIEWS_CASES)/truncated.gds --def $(VIEWS_DB)/6_final.def --design $(DESIGN) \
	  --allow-empty 'fakeram_.*' > $(VIEWS_CASES)/gds.log 2>&1
	grep -m 1 '^views-gds: FAIL' $(VIEWS_CASES)/gds.log

.PHONY: views-case-lef views-case-spef views-case-liberty views-case-sdc
views-case-lef:
	$(call views-run,openroad,views/check_lef.tcl,$(VIEWS_CASES)/check_lef.log,VIEWS_CHECK_OUT=$(abspath $(VIEWS_CASES)) VIEWS_CHECK_LEF=$(abspath $(VIEWS_CASE_LEF)))

views-case-spef:
	$(call views-run,sta,views/check_spef.tcl,$(VIEWS_CASES)/check_spef.log,VIEWS_CHECK_OUT=$(abspath $(VIEWS_CASES)) VIEWS_CORNER=SS \
	  VIEWS_CHECK_NETLIST=$(abspath $(VIEWS_BASE).v) VIEWS_CHECK_SPEF=$(abspath $(VIEWS_CASE_SPEF)) VIEWS_UNANNOTATED=$(VIEWS_UNANNOTATED))

# The late and the early model of the corner, unless the case gives its own.
VIEWS_CASE_CORNER    ?= FF
VIEWS_CASE_LIB       ?= $(VIEWS_BASE)_$(VIEWS_CASE_CORNER).lib
VIEWS_CASE_EARLY_LIB ?= $(VIEWS_BASE)_$(VIEWS_CASE_CORNER)_early.lib
views-case-liberty:
	$(call views-run,sta,views/check_liberty.tcl,$(VIEWS_CASES)/check_liberty.log,VIEWS_CHECK_OUT=$(abspath $(VIEWS_CASES)) \
	  VIEWS_CORNER=$(VIEWS_CASE_CORNER) VIEWS_CHECK_LIB=$(abspath $(VIEWS_CASE_LIB)) \
	  VIEWS_CHECK_EARLY_LIB=$(abspath $(VIEWS_CASE_EARLY_LIB)) VIEWS_MODEL_TOLERANCE=$(VIEWS_MODEL_TOLERANCE))

views-case-sdc:
	$(call views-run,sta,views/check_sdc.tcl,$(VIEWS_CASES)/check_sdc.log,VIEWS_CHECK_OUT=$(abspath $(VIEWS_CASES)) VIEWS_MODE=func VIEWS_CHECK_SDC=$(abspath $(VIEWS_CASE_SDC)))
