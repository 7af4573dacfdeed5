# landing checks, in the order of their cost
CI_OUT := build/signoff-ci

.PHONY: ci ci-function ci-layout ci-flow ci-early ci-equiv ci-checks ci-checks-serial

# The function checks (4 threads) run beside the layout flow (8 threads), and
# the checks of the routed layouts side by side after it.
ci: kit model xcheck eco-source
	$(MAKE) -j 2 ci-function ci-layout

ci-layout: ci-flow
	$(MAKE) -j 3 ci-early ci-equiv ci-checks-serial

ci-checks-serial:
	$(MAKE) -j 1 ci-checks

# testbench, lock and design at both levels, and mutants
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-function:
	signoff run signoff/prach_lane.toml --only $(CI_FUNCTION_CHECKS) -j 4 --out $(CI_OUT)/prach_lane.function
	signoff run signoff/merlin_prach.toml --only $(CI_FUNCTION_CHECKS) -j 4 --out $(CI_OUT)/merlin_prach.function
	signoff run signoff/merlin_prach_eco.toml --only $(CI_ECO_CHECKS) -j 4 --out $(CI_OUT)/merlin_prach_eco.function
	$(MAKE) proofs proofs-case

# release 1.5: the patched copy's design and bench
CI_ECO_CHECKS ?= lock,design,bench

# full-size flow of both levels through detailed routing, the lane's views
# between them
ci-flow: synth
	$(MAKE) $(addprefix prach_lane-,$(PNR_STAGES))
	$(MAKE) build/pnr/prach_lane/final.gds
	$(MAKE) prach_lane-abstract
	$(MAKE) $(addprefix merlin_prach-,$(PNR_STAGES))
	$(MAKE) build/pnr/merlin_prach/final.gds
	$(MAKE) merlin_prach-metal-eco
	$(MAKE) $(METAL_ECO_DIR)/final.gds

ci-early:
	signoff run signoff/prach_lane.toml --early build/pnr/prach_lane/place.def -j 4 --out $(CI_OUT)/prach_lane.early
	signoff run signoff/merlin_prach.toml --early build/pnr/merlin_prach/place.def -j 4 --out $(CI_OUT)/merlin_prach.early

ci-equiv: $(foreach level,$(LEVELS),equiv-$(level)-layout) equiv-merlin_prach-metal-eco

ci-checks: check-withdrawn check-floorplan check-spares check-flow scan-shift latency-compare

.PHONY: check-flow check-flow-case
check-flow:
	$(PYTHON_EXE) scripts/check_flow.py build/pnr $(LEVELS)
	$(PYTHON_EXE) scripts/check_flow.py $(dir $(METAL_ECO_DIR)) merlin_prach

# a stage log with a setup miss that nothing lists must fail the check
check-flow-case:
	rm -rf build/check-flow-case && mkdir -p build/check-flow-case/prach_lane
	cp tests/cases/flow_setup_miss.log build/check-flow-case/prach_lane/place.log
	@if $(PYTHON_EXE) scripts/check_flow.py build/check-flow-case prach_lane; then \
	  echo "check_flow.py passed a negative slack that nothing lists"; exit 1; \
	else echo "check_flow.py rejected the unlisted miss as it must"; fi
