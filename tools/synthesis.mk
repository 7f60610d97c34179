# SYNTHESIS
SYNTHESIS      := gatesyn
SYNTH_TCL      := tools/synth.tcl
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
SYNTH_LIB_DIR  := $(ASAP7_DIR)/lib/NLDM
SYNTH_MACRO_LIB := $(SYNTH_LIB_DIR)/fakeram_256x64.lib
SYNTH_TOOL_FILES := tools/synthesis.mk $(SYNTH_TCL)

# $(1): output folder. Writes $(1)/$(DESIGN).v, reports and the stages that guide the equivalence check.
define run-synthesis
	rm -rf $(1)/stages
	$(SYNTHESIS) $(SYNTH_TCL) $(DESIGN) $(abspath $(SDC)) $(abspath $(1)) $(THREADS) \
	  $(SYNTH_LIB_DIR) $(SYNTH_MACRO_LIB) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

# EQUIVALENCE CHECK
EQUIVALENCE    := eqcheck
EQUIVALENCE_JOB := tools/equivalence_job.sh
EQUIVALENCE_TOOL_FILES := tools/synthesis.mk $(EQUIVALENCE_JOB)

# $(1): placed netlist, $(2): stages of synthesis, $(3): work folder (its real path is used).
define run-equivalence
	$(EQUIVALENCE_JOB) $(DESIGN) $(1) $(2) $(3) $(THREADS) $(SYNTH_LIB_DIR) $(SYNTH_MACRO_LIB) $(RTL_FILES)
endef
