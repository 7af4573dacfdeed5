SPARES_DIR = $(CHECKS_DIR)/spares
SPARES_LANE_DEF ?= build/pnr/prach_lane/final.def
SPARES_TOP_DEF ?= build/pnr/merlin_prach/final.def
SPARES_TOP_LEFS ?= $(BLOCK_LEFS_merlin_prach)
# after a metal change, the spares that it used (the change's record)
SPARES_USED ?=

.PHONY: check-spares check-spares-case

# level, DEF, block LEFs, report name
# a level passes only on its own PASS line, so a crash or an exit without a
# verdict fails like a finding
check_spares = start=$$(date +%s); \
  KIT_DIR=$(KIT_DIR) LEVEL=$(1) DEF_FILE=$(2) LEF_FILES="$(MEMORY_LEFS) $(3)" REPORT_FILE=$(SPARES_DIR)/$(4).txt SPARES_USED=$(5) \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_spares.tcl > $(SPARES_DIR)/$(4).log 2>&1; code=$$?; \
  grep "^ok \|^FAIL \|^     \|^check_spares" $(SPARES_DIR)/$(4).log; \
  echo "check_spares: $(4) exit $$code after $$(( $$(date +%s) - start )) s ($(2), report $(SPARES_DIR)/$(4).txt)"; \
  test $$code -eq 0 && grep -qx "check_spares: $(1) PASS" $(SPARES_DIR)/$(4).log

check-spares: $(KIT_STAMP)
	@mkdir -p $(SPARES_DIR)
	@failed=0; \
	$(call check_spares,prach_lane,$(SPARES_LANE_DEF),,prach_lane) || failed=1; \
	$(call check_spares,merlin_prach,$(SPARES_TOP_DEF),$(SPARES_TOP_LEFS),merlin_prach,$(SPARES_USED)) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "check-spares: FAIL"; exit 1; fi; echo "check-spares: PASS"

# each level's DEF gets a floating spare input, a spare flop clocked from a
# data net and a cluster without its XOR2, and the top a revision spare moved
# 10.8 um from its bit. the check must reject every fault by its own message.
SPARES_CASE_FINDINGS := "input spare_c[0-9]*_nand2_0/A is floating" \
  "spare flop spare_c[0-9]*_flop_0 has CLK on .* which does not trace back" \
  "cluster [0-9]* lacks XOR2"
SPARES_TOP_CASE_FINDINGS := "spare_revision_3 stands .* um from revision bit 3's tie"

spares_faults = KIT_DIR=$(KIT_DIR) LEVEL=$(1) LEF_FILES="$(MEMORY_LEFS) $(3)" DEF_FILE=$(2) \
  FAULTS_DEF=$(SPARES_DIR)/$(1)_faults.def $(PNR_RUN) tests/cases/spares_faults.tcl > $(SPARES_DIR)/$(1)_faults.log 2>&1 \
  || { tail -5 $(SPARES_DIR)/$(1)_faults.log; echo "check-spares-case: no faulty copy of $(2)"; exit 1; }
spares_rejects = for finding in $(2); do \
  grep -q "^FAIL $$finding" $(SPARES_DIR)/$(1)_faults.txt \
    || { echo "check_spares.tcl missed the fault in $(1): $$finding"; exit 1; }; done

check-spares-case: THREADS = 4
check-spares-case: $(KIT_STAMP)
	@mkdir -p $(SPARES_DIR)
	@$(call spares_faults,prach_lane,$(SPARES_LANE_DEF),)
	@$(call spares_faults,merlin_prach,$(SPARES_TOP_DEF),$(SPARES_TOP_LEFS))
	@if $(call check_spares,prach_lane,$(SPARES_DIR)/prach_lane_faults.def,,prach_lane_faults); then \
	  echo "check_spares.tcl passed a lane with spare faults"; exit 1; fi
	@$(call spares_rejects,prach_lane,$(SPARES_CASE_FINDINGS))
	@if $(call check_spares,merlin_prach,$(SPARES_DIR)/merlin_prach_faults.def,$(SPARES_TOP_LEFS),merlin_prach_faults); then \
	  echo "check_spares.tcl passed a top with spare faults"; exit 1; fi
	@$(call spares_rejects,merlin_prach,$(SPARES_CASE_FINDINGS) $(SPARES_TOP_CASE_FINDINGS))
	@echo "check_spares.tcl rejected the spare faults of both levels as it must"
