# full rebuild, sign-off runs and the project's own checks
CHECK_DIR := build/checks
CHECK_THREADS := 4

# inputs of the own checks and the hand-off
LANE_PNR_DIR ?= build/pnr/prach_lane
LANE_VIEWS ?= $(VIEW_DIR)
LANE_NETLIST ?= $(LANE_VIEWS)/prach_lane.v
LANE_SPEF ?= $(LANE_VIEWS)/prach_lane.spef
LANE_DEF ?= $(LANE_PNR_DIR)/final.def
LANE_GDS ?= $(LANE_PNR_DIR)/final.gds
LANE_SIGNOFF ?= build/signoff/prach_lane
TOP_PNR_DIR ?= build/pnr/merlin_prach
TOP_NETLIST ?= $(TOP_PNR_DIR)/final.v
TOP_SPEF ?= $(TOP_PNR_DIR)/final.spef
TOP_DEF ?= $(TOP_PNR_DIR)/final.def
TOP_GDS ?= $(TOP_PNR_DIR)/final.gds
TOP_SIGNOFF ?= build/signoff/merlin_prach
TOP_SDC ?= constraints/merlin_prach.sdc
PENDING ?= signoff/pending

# limits
SLVT_SHARE_PCT := 25
LANE_UTILIZATION_PCT := 63
LANE_CHANNEL_UM := 12
SPINE_UM := 52
IR_LANE_PCT := 1.0
IR_TOP_PCT := 2.0
IR_SUM_PCT := 3.0

FLAT_MODES := func scan_shift
FLAT_CORNERS := SS FF
FLAT_DIR := $(CHECK_DIR)/flat
LAYOUT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MEMORY_LEFS)

SIGNOFF_CHECKS := check-flat-timing check-slvt-share check-lane-floorplan check-ir-rails
OWN_CHECKS := $(SIGNOFF_CHECKS) check-withdrawn xcheck scan-shift idle-power latency-compare

.PHONY: signoff signoff-runs signoff-build signoff-checks signoff-checks-cases handoff \
  $(SIGNOFF_CHECKS) $(addsuffix -case,$(SIGNOFF_CHECKS))

# After the sign-off runs, flat timing reads their extraction. RC rules are
# the same at every corner, so the slow corner's SPEF serves both.
SIGNOFF_PARASITICS := LANE_SPEF=$(LANE_SIGNOFF)/parasitics/SS.spef TOP_SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef

# Every level is rebuilt in order, the lane's views between the levels. The
# lane's sign-off run goes beside the checks that read only the layouts. The
# top's run follows on its own, since its power, IR and level checks read the
# lane's report, which a run writes only at its end. The checks that read the
# runs' extraction come last. The target fails at the end if any part failed.
SIGNOFF_LOG_DIR := build/signoff-logs
SIGNOFF_JOBS := 8

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from these runs.
SIGNOFF_FLAGS ?=
LATE_CHECKS := check-flat-timing check-ir-rails
EARLY_CHECKS := $(filter-out $(LATE_CHECKS),$(OWN_CHECKS))
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_LOG_DIR)/$(1).exit

signoff: signoff-build
	$(MAKE) --no-print-directory signoff-runs

signoff-runs:
	@mkdir -p $(SIGNOFF_LOG_DIR); rm -f $(SIGNOFF_LOG_DIR)/*.exit; failed=""; \
	( $(call signoff_level,prach_lane) ) & \
	for check in $(EARLY_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait; \
	$(call signoff_level,merlin_prach); \
	for level in $(LEVELS); do \
	  echo "$$level: $$(tail -1 $(SIGNOFF_LOG_DIR)/$$level.log)"; \
	  test "$$(cat $(SIGNOFF_LOG_DIR)/$$level.exit 2>/dev/null)" = 0 || failed="$$failed signoff:$$level"; \
	done; \
	for check in $(LATE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_PARASITICS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

signoff-build: kit synth
	$(MAKE) $(addprefix prach_lane-,$(PNR_STAGES))
	$(MAKE) build/pnr/prach_lane/final.gds
	$(MAKE) prach_lane-abstract
	$(MAKE) $(addprefix merlin_prach-,$(PNR_STAGES))
	$(MAKE) build/pnr/merlin_prach/final.gds

signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-checks: PASS"

signoff-checks-cases: $(addsuffix -case,$(SIGNOFF_CHECKS))

# flat timing
# OpenSTA reads the clock gate's arcs, which hold a when condition, as
# passing no rising edge once SE or ENA is held at 1, and scan_shift holds
# SE. The sequential views are copied without that condition.
FLAT_LIBERTY_DIR := $(CHECK_DIR)/liberty
FLAT_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,$(FLAT_CORNERS),$(FLAT_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLAT_LIBERTY_DIR)/%.lib: $(KIT_STAMP)
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $(KIT_DIR)/lib/NLDM/$*.lib > $@
	@if cmp -s $(KIT_DIR)/lib/NLDM/$*.lib $@; then \
	  echo "$*.lib: no clock gate condition to take out; check the kit's clock gate views"; rm $@; exit 1; fi

flat_env = KIT_DIR=$(KIT_DIR) LIBERTY_DIR=$(FLAT_LIBERTY_DIR) PENDING_FILE=$(PENDING) TIMING_HOOKS=$(TIMING_HOOKS) \
  TOP_NETLIST=$(1) TOP_SPEF=$(2) LANE_NETLIST=$(3) LANE_SPEF=$(4) TOP_SDC=$(5)

check-flat-timing check-flat-timing-case: THREADS = $(CHECK_THREADS)

check-flat-timing: $(FLAT_SEQ_LIBS)
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  out=$(FLAT_DIR)/$$mode.$$corner; rm -rf $$out; mkdir -p $$out; \
	  $(call flat_env,$(TOP_NETLIST),$(TOP_SPEF),$(LANE_NETLIST),$(LANE_SPEF),$(TOP_SDC)) \
	    CORNER=$$corner SIGNOFF_MODE=$$mode REPORT_DIR=$$out $(PNR_RUN) scripts/flat_timing.tcl > $$out/run.log 2>&1 \
	    || failed=1; \
	  if [ -s $$out/summary.txt ]; then cat $$out/summary.txt; else tail -5 $$out/run.log; fi; \
	  tail -1 $$out/run.log; echo; \
	done; done; \
	echo "flat timing, worst and total negative slack in ps:"; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  cat $(FLAT_DIR)/$$mode.$$corner/summary.txt 2>/dev/null || echo "$$mode $$corner: no summary"; \
	done; done | awk '$$1 == "mode" && !shown++ || $$3 == "setup" || $$3 == "hold" || /no summary/'; \
	test $$failed -eq 0

# The case lane (a flop, two inverters and a flop) misses a 60 ps clock. The
# check must fail it, and must fail a run whose lane SPEF is missing.
FLAT_CASE := tests/cases/flat_timing
check-flat-timing-case: $(FLAT_SEQ_LIBS)
	rm -rf $(CHECK_DIR)/cases/flat_timing && mkdir -p $(CHECK_DIR)/cases/flat_timing
	@$(call flat_env,$(FLAT_CASE)/merlin_prach.v,$(FLAT_CASE)/merlin_prach.spef,$(FLAT_CASE)/prach_lane.v,$(FLAT_CASE)/prach_lane.spef,$(FLAT_CASE)/merlin_prach.sdc) \
	  CORNER=SS SIGNOFF_MODE=func REPORT_DIR=$(CHECK_DIR)/cases/flat_timing PENDING_FILE=/dev/null \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(CHECK_DIR)/cases/flat_timing/run.log 2>&1; status=$$?; \
	grep "^FAIL" $(CHECK_DIR)/cases/flat_timing/run.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL setup func SS" $(CHECK_DIR)/cases/flat_timing/run.log; then \
	  echo "flat_timing.tcl did not fail the setup miss with exit 1 (exit $$status)"; exit 1; fi
	@$(call flat_env,$(FLAT_CASE)/merlin_prach.v,$(FLAT_CASE)/merlin_prach.spef,$(FLAT_CASE)/prach_lane.v,$(FLAT_CASE)/missing.spef,$(FLAT_CASE)/merlin_prach.sdc) \
	  CORNER=SS SIGNOFF_MODE=func REPORT_DIR=$(CHECK_DIR)/cases/flat_timing PENDING_FILE=/dev/null \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(CHECK_DIR)/cases/flat_timing/missing.log 2>&1; status=$$?; \
	grep "cannot run" $(CHECK_DIR)/cases/flat_timing/missing.log; \
	if [ $$status -eq 0 ]; then echo "flat_timing.tcl passed without the lane's SPEF"; exit 1; fi
	@echo "flat_timing.tcl rejected the setup miss and the missing SPEF as it must"

# SLVT share
check-slvt-share:
	$(PYTHON_EXE) scripts/slvt_share.py --top merlin_prach=$(TOP_DEF) --block prach_lane=$(LANE_DEF) \
	  --limit-pct $(SLVT_SHARE_PCT) --pending $(PENDING)

# The case lane stands exactly at the limit (one SLVT cell in four) and
# passes. The top (two in four) and the whole design (six in twenty) must fail.
check-slvt-share-case:
	@if $(PYTHON_EXE) scripts/slvt_share.py --top merlin_prach=tests/cases/slvt_share/merlin_prach.def \
	  --block prach_lane=tests/cases/slvt_share/prach_lane.def --limit-pct $(SLVT_SHARE_PCT) --pending /dev/null \
	  > $(CHECK_DIR)/slvt_share_case.log; then \
	  cat $(CHECK_DIR)/slvt_share_case.log; echo "slvt_share.py passed a top of 50% SLVT"; exit 1; fi
	@grep "^FAIL\|^prach_lane " $(CHECK_DIR)/slvt_share_case.log
	@test $$(grep -c "^FAIL" $(CHECK_DIR)/slvt_share_case.log) -eq 2 || { echo "slvt_share.py judged the case wrongly"; exit 1; }
	@echo "slvt_share.py rejected the top and the design as it must"

# lane utilization, channel and spine
floorplan_check = $(PYTHON_EXE) scripts/lane_floorplan.py --lane-def $(1) --top-def $(2) $(addprefix --lef ,$(LAYOUT_LEFS)) \
  --utilization-pct $(LANE_UTILIZATION_PCT) --channel-um $(LANE_CHANNEL_UM) --spine-um $(SPINE_UM)

check-lane-floorplan: $(KIT_STAMP)
	$(call floorplan_check,$(LANE_DEF),$(TOP_DEF)) --lef $(LANE_VIEWS)/prach_lane.lef --pending $(PENDING)

# The case lane is 80% full, and its copies stand 20 um apart with a buffer
# in the channel and a 40 um spine.
check-lane-floorplan-case: $(KIT_STAMP)
	@if $(call floorplan_check,tests/cases/lane_floorplan/prach_lane.def,tests/cases/lane_floorplan/merlin_prach.def) \
	  --pending /dev/null > $(CHECK_DIR)/lane_floorplan_case.log; then \
	  cat $(CHECK_DIR)/lane_floorplan_case.log; echo "lane_floorplan.py passed a crowded lane and a wide channel"; exit 1; fi
	@grep "^FAIL\|cannot run" $(CHECK_DIR)/lane_floorplan_case.log
	@test $$(grep -c "^FAIL" $(CHECK_DIR)/lane_floorplan_case.log) -eq 6 || { echo "lane_floorplan.py judged the case wrongly"; exit 1; }
	@echo "lane_floorplan.py rejected the case as it must"

# static IR drop per rail
check-ir-rails:
	$(PYTHON_EXE) scripts/ir_rails.py --level prach_lane $(LANE_SIGNOFF) $(IR_LANE_PCT) \
	  --level merlin_prach $(TOP_SIGNOFF) $(IR_TOP_PCT) --sum-limit-pct $(IR_SUM_PCT) \
	  --layout prach_lane $(LANE_DEF) --layout merlin_prach $(TOP_DEF) --pending $(PENDING)

# The top's VDD drops 2.4% and the rail 3.2% over both levels.
check-ir-rails-case:
	@if $(PYTHON_EXE) scripts/ir_rails.py --level prach_lane tests/cases/ir_rails/prach_lane $(IR_LANE_PCT) \
	  --level merlin_prach tests/cases/ir_rails/merlin_prach $(IR_TOP_PCT) --sum-limit-pct $(IR_SUM_PCT) \
	  --pending /dev/null > $(CHECK_DIR)/ir_rails_case.log; then \
	  cat $(CHECK_DIR)/ir_rails_case.log; echo "ir_rails.py passed a top VDD drop of 2.4%"; exit 1; fi
	@grep "^FAIL" $(CHECK_DIR)/ir_rails_case.log
	@test $$(grep -c "^FAIL" $(CHECK_DIR)/ir_rails_case.log) -eq 2 || { echo "ir_rails.py judged the case wrongly"; exit 1; }
	@echo "ir_rails.py rejected the case as it must"

# hand-off views
# The lane's come from prach_lane-abstract. The top's LEF and Liberty are
# written from its final database, one session a corner.
HANDOFF_DIR := build/handoff
HANDOFF_MODES := func scan_shift
HANDOFF_VIEWS := .gds .lef _ss.lib _tt.lib _ff.lib .v .spef .sdc $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)
handoff_inputs = $(LANE_GDS) $(LANE_VIEWS)/prach_lane.lef $(addprefix $(LANE_VIEWS)/prach_lane_,ss.lib tt.lib ff.lib) \
  $(LANE_NETLIST) $(LANE_SPEF) $(LANE_VIEWS)/prach_lane.sdc $(LANE_PNR_DIR)/eco.odb \
  $(TOP_GDS) $(TOP_PNR_DIR)/eco.odb $(TOP_NETLIST) $(TOP_SPEF) $(TOP_SDC)
top_views = $(call pnr_env,merlin_prach) PNR_DIR=$(TOP_PNR_DIR) VIEW_DIR=$(HANDOFF_DIR)/merlin_prach TIMING_MODEL=1 TIMING_HOOKS=$(TIMING_HOOKS) \
  CORNERS=$(1) $(2) $(PNR_RUN) -log $(HANDOFF_DIR)/merlin_prach/views_$(1).log flow/common/abstract.tcl

# The SDC copies source /opt/signoff/sdc.tcl for the port budgets. Each level
# also gets one SDC a mode that reads without it, its budgets resolved against
# the register of the routed tree nearest the mean clock arrival at SS. At TT
# and FF that register lies within 2 ps of the corner's own mean.
handoff_sdc = $(call pnr_env,$(1)) PNR_DIR=$(2) SDC_FILE=$(3) SPEF_FILE=$(4) CORNERS=slow \
  SIGNOFF_MODE=$(5) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(5).sdc \
  $(PNR_RUN) -log $(HANDOFF_DIR)/$(1)/sdc_$(5).log flow/common/handoff_sdc.tcl

handoff: THREADS = $(CHECK_THREADS)
handoff: $(KIT_STAMP)
	@missing=""; for file in $(handoff_inputs); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing:$$missing"; exit 1; fi
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/prach_lane $(HANDOFF_DIR)/merlin_prach
	cp $(LANE_GDS) $(HANDOFF_DIR)/prach_lane/prach_lane.gds
	cp $(LANE_VIEWS)/prach_lane.lef $(addprefix $(LANE_VIEWS)/prach_lane_,ss.lib tt.lib ff.lib) $(HANDOFF_DIR)/prach_lane/
	cp $(LANE_NETLIST) $(HANDOFF_DIR)/prach_lane/prach_lane.v
	cp $(LANE_SPEF) $(HANDOFF_DIR)/prach_lane/prach_lane.spef
	cp $(LANE_VIEWS)/prach_lane.sdc $(HANDOFF_DIR)/prach_lane/prach_lane.sdc
	cp $(TOP_GDS) $(HANDOFF_DIR)/merlin_prach/merlin_prach.gds
	cp $(TOP_NETLIST) $(HANDOFF_DIR)/merlin_prach/merlin_prach.v
	cp $(TOP_SPEF) $(HANDOFF_DIR)/merlin_prach/merlin_prach.spef
	cp $(TOP_SDC) $(HANDOFF_DIR)/merlin_prach/merlin_prach.sdc
	$(call top_views,slow,ABSTRACT=1)
	$(call top_views,typical)
	$(call top_views,fast)
	$(call handoff_sdc,prach_lane,$(LANE_PNR_DIR),$(LANE_VIEWS)/prach_lane.sdc,$(LANE_SPEF),func)
	$(call handoff_sdc,prach_lane,$(LANE_PNR_DIR),$(LANE_VIEWS)/prach_lane.sdc,$(LANE_SPEF),scan_shift)
	$(call handoff_sdc,merlin_prach,$(TOP_PNR_DIR),$(TOP_SDC),$(TOP_SPEF),func)
	$(call handoff_sdc,merlin_prach,$(TOP_PNR_DIR),$(TOP_SDC),$(TOP_SPEF),scan_shift)
	@for level in $(LEVELS); do for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$level/$$level$$view || { echo "handoff: $$level$$view was not made"; exit 1; }; \
	done; done
	@for mode in $(HANDOFF_MODES); do for level in $(LEVELS); do \
	  if grep -Eq '^[[:space:]]*source[[:space:]]' $(HANDOFF_DIR)/$$level/$${level}_$$mode.sdc; then \
	    echo "handoff: $${level}_$$mode.sdc sources a file"; exit 1; fi; \
	done; done
	ls -l $(HANDOFF_DIR)/*
