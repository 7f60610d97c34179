# EQUIVALENCE OF TWO NETLISTS
# The B0 netlist against A0's routed netlist, register by register, with every mode compared.
EQUIVALENCE_NETLISTS_JOB := tools/equivalence_netlists.sh
EQUIVALENCE_NETLISTS_TOOL_FILES := tools/eco.mk $(EQUIVALENCE_NETLISTS_JOB)

# $(1): reference netlist, $(2): revised netlist, $(3): work folder (its real path is used).
define run-netlist-equivalence
	$(EQUIVALENCE_NETLISTS_JOB) $(DESIGN) $(1) $(2) $(3) $(THREADS) $(SYNTH_LIB_DIR) $(SYNTH_MACRO_LIB)
endef
