# TESTBENCH
# One target per bench run and simulator: sim-verilator-NAME and sim-poppy-NAME, where NAME is a test or
# random-SEED. sim-verilator and sim-poppy run every one of them. The sign-off command brings its own model
# of the clock-gate cell, so only these runs add the behavioural one.
SIM_BUILD    := build/tb
SIM_THREADS  ?= 4
BENCH_TOP    := junedar_zs_tb
BENCH_PERIOD := 0.952
BENCH_FILES  := sim/fakeram_256x64.v model/zs_reference_pkg.sv tb/zs_bench_pkg.sv tb/zs_rasterizer_driver.sv \
                tb/zs_shader_model.sv tb/zs_l2_memory.sv tb/zs_control_master.sv tb/zs_scoreboard.sv \
                tb/junedar_zs_tb.sv
BENCH_TESTS  := workload latency ordering tiles axi resets registers passthrough l2 inflight
BENCH_SEEDS  := 1 2
BENCH_RUNS   := $(BENCH_TESTS) $(addprefix random-,$(BENCH_SEEDS))
SIM_RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_CELLS    := sim/ICGx1_ASAP7_75t_R.v
SIM_SOURCES  := $(SIM_RTL) $(SIM_CELLS) $(BENCH_FILES)

# The verdict is the last line of the bench's own output; Verilator's closing lines start with a dash.
bench_verdict = grep -v '^- ' $(1) | tail -1 | grep -x 'BENCH PASS' || { grep -m 5 'BENCH FAIL' $(1); exit 1; }

bench_plusargs = $(if $(filter random-%,$(1)),+test=random +seed=$(patsubst random-%,%,$(1)),+test=$(1)) \
                 +period_ns=$(BENCH_PERIOD)

.PHONY: sim-verilator sim-poppy $(addprefix sim-verilator-,$(BENCH_RUNS)) $(addprefix sim-poppy-,$(BENCH_RUNS))
sim-verilator: $(addprefix sim-verilator-,$(BENCH_RUNS))
sim-poppy: $(addprefix sim-poppy-,$(BENCH_RUNS))

# VERILATOR
VERILATOR_BIN := $(SIM_BUILD)/verilator/V$(BENCH_TOP)

$(VERILATOR_BIN): $(SIM_SOURCES) tools/simulation.mk
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --x-initial unique --x-assign unique --output-groups $(SIM_THREADS) --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(BENCH_TOP) --Mdir $(@D) -o V$(BENCH_TOP) \
	  $(SIM_SOURCES) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 -E '%Error' $(@D)/build.log; exit 1; }

$(addprefix sim-verilator-,$(BENCH_RUNS)): sim-verilator-%: $(VERILATOR_BIN)
	$(VERILATOR_BIN) +verilator+seed+1 +verilator+rand+reset+2 $(call bench_plusargs,$*) \
	  > $(SIM_BUILD)/verilator/$*.log 2>&1; \
	  $(call bench_verdict,$(SIM_BUILD)/verilator/$*.log)

# POPPY, FOUR-STATE
POPPY_FILES := $(SIM_BUILD)/poppy/files.f

$(POPPY_FILES): $(SIM_SOURCES) tools/simulation.mk
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(SIM_SOURCES)) > $@

$(addprefix sim-poppy-,$(BENCH_RUNS)): sim-poppy-%: $(POPPY_FILES)
	poppy sim -f $(POPPY_FILES) --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1 --threads 1 \
	  $(call bench_plusargs,$*) > $(SIM_BUILD)/poppy/$*.log 2>&1; \
	  $(call bench_verdict,$(SIM_BUILD)/poppy/$*.log)
