# PROJECT CHECKS ON THE SIMULATOR
# Both benches run four-state. The verdict of the reset check is the bench's last line and the
# exit status together, so that a run that stops early never passes.
CHECK_SIMULATOR := poppy
CHECK_THREADS   ?= 4

# $(1): file list, $(2): scenario, $(3): log, $(4): more options.
define run-reset-x
	$(CHECK_SIMULATOR) sim -f $(1) $(4) --timescale 1ns/1ps --top reset_xsim_tb --seed 1 --threads 1 \
	  +scenario=$(2) > $(3) 2>&1; \
	  status=$$?; grep '^reset-x:' $(3); \
	  if test $$status -ne 0 || ! grep -qx 'RESET-X PASS' $(3); then \
	    grep -m 20 -A 1 '^ERROR' $(3); echo "reset-x: $(2) FAILED"; exit 1; \
	  fi
endef

# The netlist runs with the kit's cell models and timing off. $(1): file list, $(2): plusargs, $(3): log.
define run-scan-shift
	$(CHECK_SIMULATOR) sim -f $(1) -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed 1 \
	  --threads $(CHECK_THREADS) $(2) > $(3) 2>&1 \
	  || { tail -n 20 $(3); echo "scan-shift: the simulation failed"; exit 1; }
	grep '^scan-shift:' $(3)
endef

# The reset bench on a netlist: the kit's cell models, timing off, and no look into the RTL hierarchy.
RESET_X_NETLIST_OPTIONS := -nospecify +define+GATE_LEVEL
