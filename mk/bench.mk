include tools/simulation.mk

.PHONY: bench bench-edges bench-edges-l2 bench-edges-case
bench: sim-verilator bench-edges-l2

# BENCH WITH THE IMAGE EDGES
# The frozen bench with tests/bench_image_edges.patch, which adds two loads at the edges of the
# resolved image's reach to its l2 run. The sign-off runs of A0, B0 and the speed grade take it as an
# extra bench, and C0's bench carries the same patch. The copy is written again only when the bench or
# the patch changes in content.
EDGES_BENCH       := build/bench_edges
EDGES_BENCH_TB    := $(EDGES_BENCH)/tb/junedar_zs_tb.sv
EDGES_BENCH_FILES := $(subst tb/junedar_zs_tb.sv,$(EDGES_BENCH_TB),$(BENCH_FILES))

# Sign-off runs side by side each check the copy, so the hash goes through a file of the shell's own.
$(EDGES_BENCH)/tb.sha256: tb/junedar_zs_tb.sv tests/bench_image_edges.patch FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; cat $(filter-out FORCE,$^) | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "bench edges: inputs changed"; fi

bench-edges: $(EDGES_BENCH)/stamp
$(EDGES_BENCH)/stamp: $(EDGES_BENCH)/tb.sha256
	rm -rf $(EDGES_BENCH)/tb
	mkdir -p $(EDGES_BENCH)/tb
	cp tb/junedar_zs_tb.sv $(EDGES_BENCH)/tb/
	patch -s -d $(EDGES_BENCH) -p1 --no-backup-if-mismatch < tests/bench_image_edges.patch
	cp $< $@

$(EDGES_BENCH_TB): $(EDGES_BENCH)/stamp
	@test -f $@

bench-edges-l2: bench-edges
	$(MAKE) --no-print-directory sim-verilator-l2 SIM_BUILD=$(EDGES_BENCH)/sim BENCH_FILES="$(EDGES_BENCH_FILES)"

# FAILING CASE
# The extra bench on a copy of the RTL in which the resolved image reaches one burst less
# (tests/cases/resolve_reach_short.patch) must fail its l2 run at the load whose block the resolved
# image reaches by one burst, at 0e2007c000, since that load reads before the store.
EDGES_CASE := $(EDGES_BENCH)/resolve_reach_short

bench-edges-case: bench-edges
	rm -rf $(EDGES_CASE)
	mkdir -p $(EDGES_CASE)
	cp -r rtl $(EDGES_CASE)/
	patch -s -d $(EDGES_CASE) -p1 < tests/cases/resolve_reach_short.patch
	! $(MAKE) --no-print-directory sim-verilator-l2 SIM_BUILD=$(EDGES_CASE) SIM_RTL="$(addprefix $(EDGES_CASE)/,$(SIM_RTL))" \
	  BENCH_FILES="$(EDGES_BENCH_FILES)" > $(EDGES_CASE).log 2>&1
	grep -m 1 'read L2 at 0e2007c000 before the tile end and store that it must follow' $(EDGES_CASE).log
