include tools/simulation.mk

.PHONY: bench
bench: sim-verilator
