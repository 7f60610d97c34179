# C0 CHECKS
# The spare cells of C0's routed layout, and its disturbance of B0's, each read from the DEF.
# C0_START_DEF is B0's final DEF and C0_CHECK_DEF C0's; either may name a copy. C0_PATCH_POINTS is
# the ECO's list of patch points, one endpoint a line, as INSTANCE/PIN or a port name.
C0_START_DEF    ?= build/$(DESIGN)_b0/final/6_final.def
C0_CHECK_DEF    ?= build/$(DESIGN)_c0/final/6_final.def
C0_PATCH_POINTS ?= build/$(DESIGN)_c0/patch_points.txt
C0_CHECKS       := build/$(DESIGN)_c0/checks
C0_CHECK_LOGS    = $(C0_CHECKS)/$(basename $(notdir $(C0_CHECK_DEF)))
C0_CHECK_THREADS := 4
C0_CHECK_LEFS   := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

.PHONY: check-c0 check-c0-spares check-c0-disturbance check-c0-cases
check-c0: check-c0-spares check-c0-disturbance

# SPARE CELLS
# Mix of each island, area, grid, distance of every cell to an island, ties, open outputs and
# keep-outs.
check-c0-spares:
	@mkdir -p $(C0_CHECK_LOGS)
	@echo "check-c0-spares: $(C0_CHECK_DEF)"
	@CHECK_DEF=$(abspath $(C0_CHECK_DEF)) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit -threads $(C0_CHECK_THREADS) $(abspath checks/spare_cells.tcl) \
	  > $(C0_CHECK_LOGS)/spare_cells.log 2>&1; \
	grep -E '^(PASS|FAIL|spare-cells:|Error)' $(C0_CHECK_LOGS)/spare_cells.log; \
	grep -qx 'spare-cells: PASS' $(C0_CHECK_LOGS)/spare_cells.log

# DISTURBANCE
# Registers, clock gates, macros and the clock network in place, moved start cells, removed cells
# against the fan-in cones of the patch points in B0's netlist, and the sinks of every clock net.
check-c0-disturbance:
	@echo "check-c0-disturbance: $(C0_START_DEF) to $(C0_CHECK_DEF), patch points $(C0_PATCH_POINTS)"
	@$(PYTHON_EXE) checks/eco_changes.py disturbance --before $(C0_START_DEF) --after $(C0_CHECK_DEF) \
	  --patch-points $(C0_PATCH_POINTS) --lef $(C0_CHECK_LEFS)

# FAILING CASES
# Each check on a bad copy of C0's DEF, made by a script from tests/cases, must fail for the expected
# reason, and the disturbance check also without its patch points.
C0_CASES := $(C0_CHECKS)/cases
check-c0-cases:
	rm -rf $(C0_CASES)
	mkdir -p $(C0_CASES)
	tests/cases/c0_spare_island_removed.sh $(C0_CHECK_DEF) $(C0_CASES)/spare_island_removed.def
	! $(MAKE) --no-print-directory check-c0-spares C0_CHECK_DEF=$(C0_CASES)/spare_island_removed.def \
	  > $(C0_CASES)/spare_island_removed.log 2>&1
	grep -m 1 '^FAIL  spare_grid .*no island at column' $(C0_CASES)/spare_island_removed.log
	tests/cases/c0_spare_flop_clocked.sh $(C0_CHECK_DEF) $(C0_CASES)/spare_flop_clocked.def
	! $(MAKE) --no-print-directory check-c0-spares C0_CHECK_DEF=$(C0_CASES)/spare_flop_clocked.def \
	  > $(C0_CASES)/spare_flop_clocked.log 2>&1
	grep -m 1 '^FAIL  spare_ties .*spare_040_flop_0/CLK on clknet_' $(C0_CASES)/spare_flop_clocked.log
	tests/cases/c0_flop_moved.sh $(C0_CHECK_DEF) $(C0_CASES)/flop_moved.def
	! $(MAKE) --no-print-directory check-c0-disturbance C0_CHECK_DEF=$(C0_CASES)/flop_moved.def \
	  > $(C0_CASES)/flop_moved.log 2>&1
	grep -m 1 '^eco-disturbance: FAIL sequential .* moved' $(C0_CASES)/flop_moved.log
	tests/cases/c0_clock_buffer_moved.sh $(C0_CHECK_DEF) $(C0_CASES)/clock_buffer_moved.def
	! $(MAKE) --no-print-directory check-c0-disturbance C0_CHECK_DEF=$(C0_CASES)/clock_buffer_moved.def \
	  > $(C0_CASES)/clock_buffer_moved.log 2>&1
	grep -m 1 '^eco-disturbance: FAIL clock network cell clkbuf_.* moved' $(C0_CASES)/clock_buffer_moved.log
	tests/cases/c0_cell_removed_outside_cones.sh $(C0_CHECK_DEF) $(C0_CASES)/cell_removed_outside_cones.def
	! $(MAKE) --no-print-directory check-c0-disturbance C0_CHECK_DEF=$(C0_CASES)/cell_removed_outside_cones.def \
	  > $(C0_CASES)/cell_removed_outside_cones.log 2>&1
	grep -m 1 '^eco-disturbance: FAIL cell hold[0-9]* removed outside the patch cones' $(C0_CASES)/cell_removed_outside_cones.log
	tests/cases/c0_clock_pin_moved.sh $(C0_CHECK_DEF) $(C0_CASES)/clock_pin_moved.def
	! $(MAKE) --no-print-directory check-c0-disturbance C0_CHECK_DEF=$(C0_CASES)/clock_pin_moved.def \
	  > $(C0_CASES)/clock_pin_moved.log 2>&1
	grep -m 1 '^eco-disturbance: FAIL clock net clknet_0_.* feeds .*, no new register' $(C0_CASES)/clock_pin_moved.log
	tests/cases/c0_cells_moved.sh $(C0_CHECK_DEF) $(C0_CASES)/cells_moved.def
	! $(MAKE) --no-print-directory check-c0-disturbance C0_CHECK_DEF=$(C0_CASES)/cells_moved.def \
	  > $(C0_CASES)/cells_moved.log 2>&1
	grep -m 1 '^eco-disturbance: FAIL [0-9]* start cells moved' $(C0_CASES)/cells_moved.log
	! $(MAKE) --no-print-directory check-c0-disturbance C0_PATCH_POINTS=$(C0_CASES)/no_patch_points.txt \
	  > $(C0_CASES)/no_patch_points.log 2>&1
	grep -m 1 '^eco-disturbance: FAIL cannot read the patch points' $(C0_CASES)/no_patch_points.log
