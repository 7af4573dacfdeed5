SIM_DIR := build/sim
SIM_TEST ?= registers
SIM_FLAGS := --timescale 1ns/1ps --threads 1 --build-threads 4

# a run of TOP on FILES with PLUSARGS: $(call sim_run,TOP,FILES,PLUSARGS)
sim_run = $(SIM) sim $(SIM_FLAGS) --top $(1) $(2) $(3)

# layout netlists with the kit's cell models, their timing left out
SIM_GATE_THREADS ?= 4
SIM_GATE_FLAGS = --timescale 1ns/1ps --threads $(SIM_GATE_THREADS) --build-threads $(SIM_GATE_THREADS) -nospecify
sim_gate_run = $(SIM) sim $(SIM_GATE_FLAGS) --top $(1) $(2) $(3)

# switching activity (SAIF) of scope $(2) from time $(3) in ps to the end of the run, into $(1)
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
SIM_XCHECK_FILES = $(BENCH_RTL) $(sort $(wildcard sim/models/*.v)) tb/xcheck_tb.sv

.PHONY: xcheck sim-bench

# four-state run: no control output may be unknown once reset has acted
xcheck:
	@test -n "$(BENCH_RTL)" || { echo "no RTL list: designs/merlin_prach.json is missing or names a missing file"; exit 1; }
	mkdir -p $(SIM_DIR)
	$(SIM) sim $(SIM_FLAGS) --top xcheck_tb $(SIM_XCHECK_FILES) > $(SIM_DIR)/xcheck.log 2>&1 \
	  || { grep -m 12 -i "xcheck fail\|fatal\|error" $(SIM_DIR)/xcheck.log; exit 1; }
	grep "XCHECK PASS" $(SIM_DIR)/xcheck.log

# one run of the main bench in four states: make sim-bench SIM_TEST=core_reset
sim-bench:
	@test -n "$(BENCH_RTL)" || { echo "no RTL list: designs/merlin_prach.json is missing or names a missing file"; exit 1; }
	mkdir -p $(SIM_DIR)
	$(SIM) sim $(SIM_FLAGS) --top $(BENCH_TOP) $(BENCH_FILES) +test=$(SIM_TEST) $(BENCH_PLUSARGS) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/bench.$(SIM_TEST).log 2>&1 \
	  || { grep -m 12 -i "bench fail\|fatal\|error" $(SIM_DIR)/bench.$(SIM_TEST).log; exit 1; }
	@last=$$(grep -v '^FIGURE ' $(SIM_DIR)/bench.$(SIM_TEST).log | grep -v '^\s*$$' | tail -1); \
	  echo "$(SIM_TEST): $$last"; test "$$last" = "BENCH PASS"
