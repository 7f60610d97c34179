# C0 ECO: EQUIVALENCE
# The patch points come from comparing B0's routed netlist with C0's synthesized one, register by
# register, and the patched database is proved equal to C0's synthesized netlist the same way.
C0_EQUIVALENCE_JOB := tools/c0_equivalence.sh
C0_ECO_TOOL_FILES  := tools/c0_eco.mk $(C0_EQUIVALENCE_JOB)

# $(1): points or proof, $(2): older netlist, $(3): newer netlist, $(4): work folder (its real path is used).
define run-c0-equivalence
	$(C0_EQUIVALENCE_JOB) $(1) $(DESIGN) $(2) $(3) $(4) $(THREADS) $(SYNTH_LIB_DIR) $(SYNTH_MACRO_LIB)
endef
