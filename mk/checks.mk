CHECKS_DIR := build/checks

GATE_TOP_NETLIST ?= build/pnr/merlin_prach/final.v
GATE_LANE_NETLIST ?= build/pnr/prach_lane/final.v
GATE_TOP_SPEF ?= build/pnr/merlin_prach/final.spef
GATE_LANE_SPEF ?= build/pnr/prach_lane/final.spef
GATE_TOP_CHAINS ?= build/pnr/merlin_prach/scan_chains.txt
GATE_LANE_CHAINS ?= build/pnr/prach_lane/scan_chains.txt
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3

CELL_MODEL_DIR = $(KIT_DIR)/verilog/stdcell
CELL_MODELS := $(CHECKS_DIR)/cells.v
MEMORY_MODELS := $(sort $(wildcard sim/models/fake*.v))
CLOCK_GATE_MODEL := sim/models/ICGx1_ASAP7_75t_L.v
GATE_FILES = $(CELL_MODELS) $(CLOCK_GATE_MODEL) $(MEMORY_MODELS) $(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST)

.PHONY: scan-shift scan-shift-case idle-power idle-power-ratio idle-power-case latency-compare latency-compare-case \
  checks-tools checks-inputs

# The simulator's runs are bound in tools/sim.mk.
CHECK_TOOLS = sim_run
checks-tools:
	@for name in $(CHECK_TOOLS); do \
	  case $$name in \
	    sim_run) test -n '$(value sim_run)' ;; \
	    sim_gate_run) test -n '$(value sim_gate_run)' ;; \
	    sim_activity) test -n '$(value sim_activity)' ;; \
	  esac || { echo "tools/sim.mk defines no $$name, so the check cannot run"; exit 1; }; done

checks-inputs: $(KIT_STAMP)
	@for file in $(GATE_TOP_NETLIST) $(GATE_LANE_NETLIST) $(CHECK_INPUTS); do \
	  test -s $$file || { echo "missing input: $$file"; exit 1; }; done

# written again for every run, since the netlists can change under the same names
make_cell_models = mkdir -p $(CHECKS_DIR) && $(PYTHON_EXE) scripts/cell_models.py --kit $(CELL_MODEL_DIR) \
  --skip $(CLOCK_GATE_MODEL) --out $(CELL_MODELS) $(GATE_TOP_NETLIST) $(GATE_LANE_NETLIST)

# scan shift
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_PLUSARGS ?= $(SCAN_DIR)/chains.args
SCAN_TIMEOUT ?= 600

scan-shift: CHECK_INPUTS = $(GATE_TOP_CHAINS) $(GATE_LANE_CHAINS)
scan-shift: CHECK_TOOLS = sim_gate_run
scan-shift: checks-tools checks-inputs
	mkdir -p $(SCAN_DIR)
	$(PYTHON_EXE) scripts/scan_chains.py --top $(GATE_TOP_NETLIST) --lane $(GATE_LANE_NETLIST) \
	  --top-chains $(GATE_TOP_CHAINS) --lane-chains $(GATE_LANE_CHAINS) --plusargs $(SCAN_DIR)/chains.args
	$(make_cell_models)
	@echo "scan shift: $(GATE_TOP_NETLIST), $(GATE_LANE_NETLIST), $(SCAN_PLUSARGS)"
	@start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) $(call sim_gate_run,scan_shift_tb,$(GATE_FILES) tb/scan_shift_tb.sv,$$(cat $(SCAN_PLUSARGS))) \
	  > $(SCAN_DIR)/shift.log 2>&1; code=$$?; \
	grep "^chain \|^SCAN" $(SCAN_DIR)/shift.log; \
	echo "scan shift: simulator exit $$code after $$(( $$(date +%s) - start )) s, log $(SCAN_DIR)/shift.log"; \
	if [ $$code -eq 124 ]; then echo "scan shift: timed out after $(SCAN_TIMEOUT) s"; exit 1; fi; \
	if [ $$code -ne 0 ] || ! grep -qx "SCAN PASS" $(SCAN_DIR)/shift.log || grep -q "SCAN FAIL" $(SCAN_DIR)/shift.log; then \
	  grep -m 5 -i "error\|fatal" $(SCAN_DIR)/shift.log; echo "scan shift: FAIL"; exit 1; fi

# Chain 3 is one flop too long and chain 8 of the wrong polarity, so the
# simulation must fail on both.
scan-shift-case:
	@if $(MAKE) --no-print-directory scan-shift SCAN_PLUSARGS=tests/cases/scan_shift_wrong.args; then \
	  echo "scan-shift passed the wrong lengths and polarities of tests/cases/scan_shift_wrong.args"; exit 1; fi
	@grep -q "^SCAN FAIL: chain 3 " $(SCAN_DIR)/shift.log && grep -q "^SCAN FAIL: chain 8 " $(SCAN_DIR)/shift.log \
	  || { echo "scan-shift failed, but not on chains 3 and 8"; exit 1; }
	@echo "scan-shift rejected tests/cases/scan_shift_wrong.args as it must"

# idle power
POWER_DIR := $(CHECKS_DIR)/power
POWER_SCOPE := activity_window_tb.bench.dut
POWER_LIMIT ?= 0.15
POWER_TIMEOUT ?= 3600
POWER_LIB_DIR = $(KIT_DIR)/lib/NLDM

# Cells at the sign-off corner, where leakage is highest. The memories have
# a typical view only, so their share is an estimate.
POWER_CORNER := SS
POWER_LIBS = $(foreach vt,LVT RVT SLVT,$(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(POWER_CORNER)_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(POWER_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz) \
  $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(POWER_CORNER)_nldm_220123.lib) \
  $(addprefix $(POWER_LIB_DIR)/,fakeram7_256x32.lib fakeregfile_128x64.lib fakeregfile_64x64.lib)
POWER_BENCH_FILES = tb/merlin_prach_tb.sv tb/activity_window_tb.sv
POWER_PLUSARGS = +test=workload +period_ns=$(BENCH_PERIOD_NS)

# Each level runs at gate level with the other as RTL, because recording
# activity slows the simulator most on the four lanes.
POWER_MODELS = $(CELL_MODELS) $(CLOCK_GATE_MODEL) $(MEMORY_MODELS)
POWER_TOP_FILES = $(POWER_MODELS) $(call design_files,prach_lane) $(GATE_TOP_NETLIST)
POWER_LANE_FILES = $(POWER_MODELS) $(GATE_LANE_NETLIST) $(filter-out %rtl/prach_lane.v,$(BENCH_RTL))

# level, window, files, plusargs, start of the window in ps
power_run = timeout $(POWER_TIMEOUT) $(call sim_gate_run,activity_window_tb,$(3) $(POWER_BENCH_FILES),$(POWER_PLUSARGS) $(4)) \
  $(call sim_activity,$(POWER_DIR)/$(1).$(2).saif,$(POWER_SCOPE),$(5)) > $(POWER_DIR)/$(1).$(2).log 2>&1

# The window markers come from a run of the RTL. Every gate-level run must
# show the same ones.
idle-power: CHECK_INPUTS = $(GATE_TOP_SPEF) $(GATE_LANE_SPEF)
idle-power: CHECK_TOOLS = sim_run sim_gate_run sim_activity
idle-power: SIM_GATE_THREADS = 2
idle-power: THREADS = 4
idle-power: checks-tools checks-inputs
	@test -n "$(BENCH_RTL)" || { echo "no RTL list: designs/merlin_prach.json is missing or names a missing file"; exit 1; }
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.saif $(POWER_DIR)/*.log
	$(make_cell_models)
	timeout 300 $(call sim_run,activity_window_tb,$(BENCH_RTL) $(sort $(wildcard sim/models/*.v)) $(POWER_BENCH_FILES),$(POWER_PLUSARGS)) \
	  > $(POWER_DIR)/markers.log 2>&1 || { tail -5 $(POWER_DIR)/markers.log; echo "idle power: the RTL workload run failed"; exit 1; }
	$(PYTHON_EXE) scripts/idle_power.py windows $(POWER_DIR)/markers.log > $(POWER_DIR)/windows.sh
	@cat $(POWER_DIR)/windows.sh
	@. ./$(POWER_DIR)/windows.sh; start=$$(date +%s); failed=0; \
	for level in top lanes; do \
	  if [ $$level = top ]; then files="$(POWER_TOP_FILES)"; else files="$(POWER_LANE_FILES)"; fi; \
	  $(call power_run,$$level,workload,$$files,+stop_ns=$$workload_end_ns,$$workload_start_ps) & workload=$$!; \
	  $(call power_run,$$level,idle,$$files,,$$idle_start_ps) & idle=$$!; \
	  wait $$workload || failed=$$((failed + 1)); wait $$idle || failed=$$((failed + 1)); \
	  echo "idle power: $$level at gate level, both windows after $$(( $$(date +%s) - start )) s"; \
	done; \
	test $$failed -eq 0 || { tail -n 3 $(POWER_DIR)/*.log; echo "idle power: FAIL, $$failed gate-level runs failed or timed out"; exit 1; }
	$(PYTHON_EXE) scripts/idle_power.py runs $(POWER_DIR)/markers.log \
	  --stopped $(POWER_DIR)/top.workload.log $(POWER_DIR)/lanes.workload.log \
	  --finished $(POWER_DIR)/top.idle.log $(POWER_DIR)/lanes.idle.log
	for window in workload idle; do \
	  $(PYTHON_EXE) scripts/saif_pins.py --top $(GATE_TOP_NETLIST) --lane $(GATE_LANE_NETLIST) --lanes "$(LANE_INSTANCES)" \
	    --scope $(subst .,/,$(POWER_SCOPE)) --top-saif $(POWER_DIR)/top.$$window.saif --lane-saif $(POWER_DIR)/lanes.$$window.saif \
	    --out $(POWER_DIR)/$$window.pins.saif || exit 1; \
	done
	$(MAKE) --no-print-directory idle-power-ratio POWER_WINDOWS=$(POWER_DIR)/windows.sh

POWER_SAIF_WORKLOAD ?= $(POWER_DIR)/workload.pins.saif
POWER_SAIF_IDLE ?= $(POWER_DIR)/idle.pins.saif
POWER_WINDOWS ?=
POWER_REPORT ?= $(POWER_DIR)/power.log

# both windows in one session of the router, whose timing engine reads the
# hierarchy's parasitics many times faster than sta
idle-power-ratio: THREADS = 4
idle-power-ratio: CHECK_INPUTS = $(GATE_TOP_SPEF) $(GATE_LANE_SPEF) $(POWER_SAIF_WORKLOAD) $(POWER_SAIF_IDLE)
idle-power-ratio: checks-inputs
	mkdir -p $(dir $(POWER_REPORT))
	TOP_NETLIST=$(GATE_TOP_NETLIST) LANE_NETLIST=$(GATE_LANE_NETLIST) TOP_SPEF=$(GATE_TOP_SPEF) LANE_SPEF=$(GATE_LANE_SPEF) \
	  LANE_INSTANCES="$(LANE_INSTANCES)" LIBS="$(POWER_LIBS)" SCOPE=$(subst .,/,$(POWER_SCOPE)) SIGNOFF_MODE=func \
	  SAIF_WORKLOAD=$(POWER_SAIF_WORKLOAD) SAIF_IDLE=$(POWER_SAIF_IDLE) \
	  timeout 1800 $(PNR_RUN) scripts/idle_power.tcl > $(POWER_REPORT) 2>&1 \
	  || { tail -5 $(POWER_REPORT); echo "idle power: FAIL, the power run failed"; exit 1; }
	$(PYTHON_EXE) scripts/idle_power.py ratio --limit $(POWER_LIMIT) --corner $(POWER_CORNER) $(if $(POWER_WINDOWS),--windows $(POWER_WINDOWS)) $(POWER_REPORT)

# The case holds activity as the simulator writes it, one entry a net, which
# no cell pin takes, so the power would come from the tool's defaults.
idle-power-case:
	mkdir -p $(POWER_DIR)
	@if $(MAKE) --no-print-directory idle-power-ratio POWER_SAIF_WORKLOAD=tests/cases/idle_power_net_activity.saif \
	  POWER_SAIF_IDLE=tests/cases/idle_power_net_activity.saif POWER_REPORT=$(POWER_DIR)/case/power.log > $(POWER_DIR)/case.log 2>&1; then \
	  cat $(POWER_DIR)/case.log; echo "idle-power passed the activity of tests/cases/idle_power_net_activity.saif"; exit 1; fi
	@grep "^idle power: " $(POWER_DIR)/case.log
	@grep -q "^idle power: the workload window annotated" $(POWER_DIR)/case.log \
	  || { echo "idle-power failed, but not on the missing activity"; exit 1; }
	@echo "idle-power rejected tests/cases/idle_power_net_activity.saif as it must"

# latency
LATENCY_DIR := $(CHECKS_DIR)/latency
LATENCY_CASES ?= tests/cases
LATENCY_DOC ?= doc/latency.rst

latency-compare: checks-tools
	@test -n "$(BENCH_RTL)" || { echo "no RTL list: designs/merlin_prach.json is missing or names a missing file"; exit 1; }
	mkdir -p $(LATENCY_DIR)
	@timeout 300 $(call sim_run,latency_table_tb,$(BENCH_RTL) $(sort $(wildcard sim/models/*.v)) tb/merlin_prach_tb.sv tb/latency_table_tb.sv,+test=directed +cases=$(LATENCY_CASES) +period_ns=$(BENCH_PERIOD_NS)) \
	  > $(LATENCY_DIR)/directed.log 2>&1; \
	$(PYTHON_EXE) scripts/latency_table.py $(LATENCY_DIR)/directed.log --exit-code $$? --rst $(LATENCY_DOC) > $(LATENCY_DIR)/table.txt; \
	result=$$?; cat $(LATENCY_DIR)/table.txt; exit $$result

# Occasion 2 of zero_delay is expected one cycle late, so the comparison must fail.
LATENCY_CASE_DIR := $(LATENCY_DIR)/shifted_cases
latency-compare-case:
	rm -rf $(LATENCY_CASE_DIR) && mkdir -p $(LATENCY_CASE_DIR)
	cp -r $(dir $(wildcard tests/cases/*/case.hex)) $(LATENCY_CASE_DIR)/
	cp tests/cases/latency_late_accept.hex $(LATENCY_CASE_DIR)/zero_delay/accept_cycles.hex
	@if $(MAKE) --no-print-directory latency-compare LATENCY_CASES=$(LATENCY_CASE_DIR) LATENCY_DIR=$(LATENCY_DIR)/case \
	    LATENCY_DOC=$(LATENCY_DIR)/case/latency.rst; then \
	  echo "latency-compare passed an accept cycle that differs from tests/cases/latency_late_accept.hex"; exit 1; fi
	@grep -q "^zero_delay *accept *2 *2310 *2309  differs by -1" $(LATENCY_DIR)/case/table.txt \
	  || { echo "latency-compare failed, but not on occasion 2 of zero_delay"; exit 1; }
	@echo "latency-compare rejected tests/cases/latency_late_accept.hex as it must"