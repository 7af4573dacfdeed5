ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_STAMP := $(ECO_DIR)/src.stamp
ECO_DESIGN := designs/merlin_prach_eco.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_COPIED := rtl tb sim/models tests/cases
ECO_THREADS := 4

ECO_RTL = $(shell $(PYTHON_EXE) scripts/design_files.py $(ECO_DESIGN) 2>/dev/null)
ECO_INC = $(shell $(PYTHON_EXE) scripts/design_files.py --inc $(ECO_DESIGN) 2>/dev/null)
ECO_MODELS = $(sort $(wildcard $(ECO_SOURCE)/sim/models/*.v))

.PHONY: eco-source eco-synth eco-bench eco-bench-case

# The 1.4 sources stay as they are, and 1.5 is built from a patched copy. With
# no fuzz, a hunk whose context has changed in the 1.4 sources fails rather
# than landing nearby.
eco-source: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f 2>/dev/null)
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)/sim $(ECO_SOURCE)/tests
	cp -a rtl tb $(ECO_SOURCE)/
	cp -a sim/models $(ECO_SOURCE)/sim/
	cp -a tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCE) \
	    < $$patch > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	  sed "s|^|$$patch: |" $(ECO_DIR)/patch.log; \
	done
	touch $@

# same arguments as the top's synthesis, lane as a black box
ECO_NETLIST := $(ECO_DIR)/synth/merlin_prach/merlin_prach.v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP) $(ECO_DESIGN) constraints/merlin_prach.sdc tools/synth.tcl | kit
	@test -n "$(ECO_RTL)" || { echo "no RTL list: $(ECO_DESIGN) names a missing file"; exit 1; }
	mkdir -p $(@D)
	SIGNOFF_MODE=func THREADS=$(ECO_THREADS) $(SYNTH_RUN) merlin_prach $(KIT_DIR) constraints/merlin_prach.sdc $(@D) \
	  "$(BLACKBOXES_merlin_prach)" "$(ECO_INC)" $(ECO_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	tail -5 $(@D)/synth.log

eco-bench: $(ECO_STAMP)
	@test -n "$(ECO_RTL)" || { echo "no RTL list: $(ECO_DESIGN) names a missing file"; exit 1; }
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench BENCH_RTL="$(ECO_RTL)" \
	  BENCH_FILES="$(ECO_RTL) $(ECO_MODELS) $(ECO_SOURCE)/tb/merlin_prach_tb.sv" \
	  BENCH_PLUSARGS="+cases=$(ECO_SOURCE)/tests/cases $(BENCH_PLUSARGS)"

# The 1.5 bench on the 1.4 RTL must fail test=registers on both REVISION and
# the unmapped addresses, and pass every other run.
ECO_CASE_DIR := $(ECO_DIR)/bench-case

eco-bench-case: $(ECO_STAMP)
	@test -n "$(BENCH_RTL)" || { echo "no RTL list: designs/merlin_prach.json is missing or names a missing file"; exit 1; }
	mkdir -p $(ECO_CASE_DIR)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_CASE_DIR) BENCH_RTL="$(BENCH_RTL)" \
	  BENCH_FILES="$(BENCH_RTL) $(sort $(wildcard sim/models/*.v)) $(ECO_SOURCE)/tb/merlin_prach_tb.sv" \
	  BENCH_PLUSARGS="+cases=$(ECO_SOURCE)/tests/cases $(BENCH_PLUSARGS)" > $(ECO_CASE_DIR)/bench.out 2>&1 || true
	@cat $(ECO_CASE_DIR)/bench.out
	@out=$(ECO_CASE_DIR)/bench.out; log=$(ECO_CASE_DIR)/run.test=registers.log; \
	  grep -q '^processor time of all runs' $$out || { echo "eco-bench-case: the bench did not build or run"; exit 1; }; \
	  grep -q '^test=registers  *FAIL' $$out || { echo "eco-bench-case: test=registers passed on the 1.4 RTL"; exit 1; }; \
	  ! grep '^test=.* FAIL' $$out | grep -q -v '^test=registers ' || { echo "eco-bench-case: another run failed too"; exit 1; }; \
	  grep -q 'BENCH FAIL.*REVISION' $$log || { echo "eco-bench-case: no REVISION check failed"; exit 1; }; \
	  grep -q 'BENCH FAIL.*unmapped address' $$log || { echo "eco-bench-case: no unmapped address check failed"; exit 1; }; \
	  echo "eco-bench-case: the 1.5 bench fails on the 1.4 RTL as it should"
