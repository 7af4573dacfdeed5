BENCH_TOP := merlin_prach_tb
BENCH_DIR := build/bench
BENCH_PERIOD_NS := 0.6896
BENCH_RTL ?= $(shell $(PYTHON_EXE) scripts/design_files.py designs/merlin_prach.json 2>/dev/null)
BENCH_FILES = $(BENCH_RTL) $(sort $(wildcard sim/models/*.v)) tb/merlin_prach_tb.sv

# one word per run, plusargs joined by commas as the sign-off names them
BENCH_RUNS := test=workload test=one_root test=directed test=backpressure test=registers \
  test=core_reset test=fabric_reset test=both_resets,seed=1 test=both_resets,seed=2

BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_FILES)
	@test -n "$(BENCH_RTL)" || { echo "no RTL list: designs/merlin_prach.json is missing or names a missing file"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench \
	  $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 "%Error" $(BENCH_DIR)/build.log; exit 1; }

# Each run passes when its last line before the simulator's own closing lines is BENCH PASS.
bench: bench-build
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/run.$$run.log; start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench +verilator+seed+1 $$(echo "+$$run" | sed 's/,/ +/g') $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1; code=$$?; wall=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(sed '/^- .*Verilog \$$finish/,$$d' $$log | grep -v '^FIGURE ' | grep -v '^\s*$$' | tail -1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); seconds=$${seconds:-$$(printf '%.3f' $$wall)}; \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-28s pass  %6s s\n' $$run "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-28s FAIL  %6s s  %s\n' $$run "$$seconds" "$$(grep -m 1 'BENCH FAIL\|%Error\|%Fatal' $$log)"; \
	  fi; \
	done; \
	echo "processor time of all runs: $$total s"; \
	test $$failed -eq 0
