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
OWN_CHECKS := $(SIGNOFF_CHECKS) check-spares check-withdrawn xcheck scan-shift idle-power latency-compare

.PHONY: signoff signoff-runs signoff-build signoff-checks signoff-checks-cases handoff check-handoff check-handoff-case \
  $(SIGNOFF_CHECKS) $(addsuffix -case,$(SIGNOFF_CHECKS))

# After the sign-off runs, flat timing reads their extraction. RC rules are
# the same at every corner, so the slow corner's SPEF serves both.
SIGNOFF_PARASITICS := LANE_SPEF=$(LANE_SIGNOFF)/parasitics/SS.spef TOP_SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef

# Every level is rebuilt in order, the lane's views between the levels. The
# lane's sign-off run goes beside the checks that read only the layouts. The
# top's run follows on its own, since its power, IR and level checks read the
# lane's report, which a run writes only at its end. The checks that read the
# runs' extraction come last, then the hand-off views, which are written from
# that extraction and read back, and the withdrawn-shape check again over
# them. The target fails at the end if any part failed.
SIGNOFF_LOG_DIR := build/signoff-logs
SIGNOFF_JOBS := 8

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from these runs.
SIGNOFF_FLAGS ?=
LATE_CHECKS := check-flat-timing check-ir-rails
HANDOFF_STEPS := handoff check-handoff check-withdrawn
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
	for check in $(EARLY_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECKS) || failed="$$failed $$check(1.5)"; \
	done; \
	$(MAKE) --no-print-directory compare-masks || failed="$$failed compare-masks"; \
	wait; \
	$(call signoff_level,merlin_prach); \
	$(call signoff_level,merlin_prach_eco); \
	for level in $(SIGNOFF_CONFIGS); do \
	  echo "$$level: $$(tail -1 $(SIGNOFF_LOG_DIR)/$$level.log)"; \
	  test "$$(cat $(SIGNOFF_LOG_DIR)/$$level.exit 2>/dev/null)" = 0 || failed="$$failed signoff:$$level"; \
	done; \
	for check in $(LATE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_PARASITICS) || failed="$$failed $$check"; \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECKS) $(ECO_PARASITICS) || failed="$$failed $$check(1.5)"; \
	done; \
	for step in $(HANDOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  $(MAKE) --no-print-directory $$step $(ECO_CHECKS) || failed="$$failed $$step(1.5)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

signoff-build: kit synth
	$(MAKE) $(addprefix prach_lane-,$(PNR_STAGES))
	$(MAKE) build/pnr/prach_lane/final.gds
	$(MAKE) prach_lane-abstract
	$(MAKE) $(addprefix merlin_prach-,$(PNR_STAGES))
	$(MAKE) build/pnr/merlin_prach/final.gds
	$(MAKE) eco-synth
	$(MAKE) merlin_prach-metal-eco
	$(MAKE) $(METAL_ECO_DIR)/final.gds

# Release 1.5 is judged beside 1.4: its own sign-off configuration, and every
# own check again on the metal ECO's top, the patched copy's RTL and bench,
# and 1.4's lanes, with outputs of their own.
SIGNOFF_CONFIGS := $(LEVELS) merlin_prach_eco
ECO_SIGNOFF := build/signoff/merlin_prach_eco
ECO_CHECKS = CHECK_DIR=build/checks-1.5 CHECKS_DIR=build/checks-1.5 HANDOFF_DIR=build/handoff-1.5 \
  TOP_PNR_DIR=$(METAL_ECO_DIR) TOP_SIGNOFF=$(ECO_SIGNOFF) GATE_TOP_NETLIST=$(METAL_ECO_DIR)/final.v \
  GATE_TOP_SPEF=$(METAL_ECO_DIR)/final.spef BENCH_RTL="$(ECO_RTL)" SPARES_TOP_DEF=$(METAL_ECO_DIR)/final.def \
  SPARES_USED=$(METAL_ECO_DIR)/metal_eco.txt LATENCY_DOC=build/checks-1.5/latency/latency.rst
ECO_PARASITICS := LANE_SPEF=$(LANE_SIGNOFF)/parasitics/SS.spef TOP_SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef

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
# Written once the sign-off runs have extracted both levels, from the final
# databases with that extraction, one session a mode and corner. Every arc
# then carries the block's own derates (doc/integration.rst, section Views).
HANDOFF_DIR := build/handoff
HANDOFF_ARCS := $(CHECK_DIR)/handoff
HANDOFF_MODES := func scan_shift
HANDOFF_CORNERS := slow:SS:ss typical:TT:tt fast:FF:ff
HANDOFF_DERATES := --late 1.05 --early 0.95
HANDOFF_VIEWS := .gds .lef .v .spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc $(foreach corner,ss tt ff,_$(mode)_$(corner).lib))
handoff_inputs = $(LANE_GDS) $(TOP_GDS) $(LANE_PNR_DIR)/eco.odb $(TOP_PNR_DIR)/eco.odb $(LANE_PNR_DIR)/final.v $(TOP_NETLIST) \
  $(foreach corner,SS TT FF,$(LANE_SIGNOFF)/parasitics/$(corner).spef $(TOP_SIGNOFF)/parasitics/$(corner).spef)
handoff_spef = $(if $(filter prach_lane,$(1)),$(LANE_SIGNOFF),$(TOP_SIGNOFF))/parasitics/$(2).spef
handoff_pnr = $(if $(filter prach_lane,$(1)),$(LANE_PNR_DIR),$(TOP_PNR_DIR))

# one view: level, mode, corner as kit:extraction:file
handoff_corner = $(word $(2),$(subst :, ,$(1)))
handoff_view = $(call pnr_env,$(1)) PNR_DIR=$(call handoff_pnr,$(1)) VIEW_DIR=$(HANDOFF_DIR)/$(1) TIMING_HOOKS=$(TIMING_HOOKS) \
  CORNERS=$(call handoff_corner,$(3),1) VIEW_MODE=$(2) SPEF_FILE=$(call handoff_spef,$(1),$(call handoff_corner,$(3),2)) \
  ARCS_FILE=$(HANDOFF_ARCS)/$(1)_$(2)_$(call handoff_corner,$(3),3)_block.tsv $(if $(filter func:slow,$(2):$(call handoff_corner,$(3),1)),ABSTRACT=1) \
  $(PNR_RUN) -log $(HANDOFF_ARCS)/views_$(1)_$(2)_$(call handoff_corner,$(3),3).log flow/common/handoff_views.tcl

# The SDC of each mode is written with the port budgets resolved against the
# register of the routed tree nearest the mean clock arrival at SS, so that it
# reads in any timer. At TT and FF that register lies within 2 ps of the
# corner's own mean.
handoff_sdc = $(call pnr_env,$(1)) PNR_DIR=$(call handoff_pnr,$(1)) SPEF_FILE=$(call handoff_spef,$(1),SS) CORNERS=slow \
  SIGNOFF_MODE=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
  $(PNR_RUN) -log $(HANDOFF_ARCS)/sdc_$(1)_$(2).log flow/common/handoff_sdc.tcl

handoff: THREADS = $(CHECK_THREADS)
handoff: $(KIT_STAMP)
	@missing=""; for file in $(handoff_inputs); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing:$$missing"; exit 1; fi
	rm -rf $(HANDOFF_DIR) $(HANDOFF_ARCS) && mkdir -p $(HANDOFF_ARCS) $(addprefix $(HANDOFF_DIR)/,$(LEVELS))
	@for level in $(LEVELS); do \
	  spef=$(LANE_SIGNOFF)/parasitics; test $$level = prach_lane || spef=$(TOP_SIGNOFF)/parasitics; \
	  for corner in TT FF; do cmp -s $$spef/SS.spef $$spef/$$corner.spef \
	    || { echo "handoff: $$level's $$corner extraction differs from SS; deliver one SPEF a corner"; exit 1; }; done; \
	  cp $$spef/SS.spef $(HANDOFF_DIR)/$$level/$$level.spef; \
	done
	cp $(LANE_GDS) $(HANDOFF_DIR)/prach_lane/prach_lane.gds
	cp $(TOP_GDS) $(HANDOFF_DIR)/merlin_prach/merlin_prach.gds
	cp $(LANE_PNR_DIR)/final.v $(HANDOFF_DIR)/prach_lane/prach_lane.v
	cp $(TOP_NETLIST) $(HANDOFF_DIR)/merlin_prach/merlin_prach.v
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_view,$(level),$(mode),$(corner)) \
	    || { tail -5 $(HANDOFF_ARCS)/views_$(level)_$(mode)_$(call handoff_corner,$(corner),3).log; exit 1; };)))
	@for level in $(LEVELS); do for mode in $(HANDOFF_MODES); do for corner in ss tt ff; do \
	  view=$(HANDOFF_DIR)/$$level/$${level}_$${mode}_$$corner; \
	  drop=""; if [ $$mode = func ]; then drop='scan_out.*'; fi; \
	  $(PYTHON_EXE) scripts/adjust_view.py $$view.raw.lib $$view.lib --lef $(HANDOFF_DIR)/$$level/$$level.lef \
	    --cell $$level $(HANDOFF_DERATES) $${drop:+--drop-arcs "$$drop"} || exit 1; \
	  rm $$view.raw.lib; \
	done; done; done
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode)) || exit 1;))
	@for level in $(LEVELS); do for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$level/$$level$$view || { echo "handoff: $$level$$view was not made"; exit 1; }; \
	done; done
	@for mode in $(HANDOFF_MODES); do for level in $(LEVELS); do \
	  if grep -Eq '^[[:space:]]*source[[:space:]]' $(HANDOFF_DIR)/$$level/$${level}_$$mode.sdc; then \
	    echo "handoff: $${level}_$$mode.sdc sources a file"; exit 1; fi; \
	done; done
	ls -l $(HANDOFF_DIR)/*

# read-back
# Each view is read in a timer session of its own with only the kit's cell
# views beside it, its ports timed as the block's own were, and the two sets
# of arcs compared, with the Liberty, LEF and SDC checks and the GDS check.
HANDOFF_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(FLAT_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

check-handoff: THREADS = $(CHECK_THREADS)
check-handoff: $(KIT_STAMP) $(HANDOFF_SEQ_LIBS)
	@failed=0; \
	for level in $(LEVELS); do for mode in $(HANDOFF_MODES); do for corner in ss tt ff; do \
	  LEVEL=$$level VIEW_MODE=$$mode CORNER=$$corner KIT_DIR=$(KIT_DIR) \
	    VIEW_FILE=$(HANDOFF_DIR)/$$level/$${level}_$${mode}_$$corner.lib \
	    ARC_FILE=$(HANDOFF_ARCS)/$${level}_$${mode}_$${corner}_view.tsv \
	    sta -no_init -no_splash -exit -threads 1 scripts/view_arcs.tcl \
	    > $(HANDOFF_ARCS)/read_$${level}_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_ARCS)/read_$${level}_$${mode}_$$corner.log; failed=1; }; \
	done; done; done; \
	$(PYTHON_EXE) scripts/check_views.py --arcs $(HANDOFF_ARCS) --handoff $(HANDOFF_DIR) --kit-liberty $(KIT_DIR)/lib/NLDM \
	  > $(HANDOFF_ARCS)/check_views.txt 2>&1 || failed=1; \
	cat $(HANDOFF_ARCS)/check_views.txt; \
	for level in $(LEVELS); do for mode in $(HANDOFF_MODES); do for corner in SS TT FF; do \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) KIT_DIR=$(KIT_DIR) \
	    LIBERTY_DIR=$(FLAT_LIBERTY_DIR) REPORT_FILE=$(HANDOFF_ARCS)/$$level.$$mode.$$corner.rpt \
	    sta -no_init -no_splash -exit -threads $(THREADS) scripts/read_netlist.tcl \
	    > $(HANDOFF_ARCS)/netlist_$${level}_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_ARCS)/netlist_$${level}_$${mode}_$$corner.log; failed=1; }; \
	done; done; done; \
	$(PYTHON_EXE) scripts/netlist_summary.py --reports $(HANDOFF_ARCS) --run prach_lane=$(LANE_SIGNOFF) \
	  --run merlin_prach=$(TOP_SIGNOFF) || failed=1; \
	for level in $(LEVELS); do \
	  $(PYTHON_EXE) scripts/check_gds.py --gds $(HANDOFF_DIR)/$$level/$$level.gds --top $$level --cells $(CELL_GDS) \
	    $$(test $$level = merlin_prach && echo --block prach_lane=$(HANDOFF_DIR)/prach_lane/prach_lane.gds) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' > $(HANDOFF_ARCS)/check_gds_$$level.txt 2>&1 || failed=1; \
	  grep -v "^FAIL" $(HANDOFF_ARCS)/check_gds_$$level.txt; grep -m 20 "^FAIL" $(HANDOFF_ARCS)/check_gds_$$level.txt; \
	done; \
	test $$failed -eq 0

# The views of release 1.2 (make handoff at 651b7e4, kept in HANDOFF_CASE_DIR)
# carry func views alone, underated clock-to-output arcs, scan output arcs,
# the cells' area and SDC without units. The read-back must fail each.
HANDOFF_CASE_DIR ?= build/handoff-1.2
HANDOFF_CASE := $(CHECK_DIR)/handoff-case
check-handoff-case: $(KIT_STAMP)
	rm -rf $(HANDOFF_CASE) && mkdir -p $(addprefix $(HANDOFF_CASE)/,$(LEVELS) arcs)
	@for level in $(LEVELS); do \
	  cp $(HANDOFF_CASE_DIR)/$$level/$$level.lef $(HANDOFF_CASE_DIR)/$$level/$${level}_*.sdc $(HANDOFF_CASE)/$$level/ || exit 1; \
	  for corner in ss tt ff; do \
	    cp $(HANDOFF_CASE_DIR)/$$level/$${level}_$$corner.lib $(HANDOFF_CASE)/$$level/$${level}_func_$$corner.lib || exit 1; \
	    cp $(HANDOFF_ARCS)/$${level}_func_$${corner}_block.tsv $(HANDOFF_CASE)/arcs/ || exit 1; \
	    LEVEL=$$level VIEW_MODE=func CORNER=$$corner KIT_DIR=$(KIT_DIR) \
	      VIEW_FILE=$(HANDOFF_CASE)/$$level/$${level}_func_$$corner.lib \
	      ARC_FILE=$(HANDOFF_CASE)/arcs/$${level}_func_$${corner}_view.tsv \
	      sta -no_init -no_splash -exit -threads 1 scripts/view_arcs.tcl > $(HANDOFF_CASE)/arcs/read_$${level}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	@if $(PYTHON_EXE) scripts/check_views.py --arcs $(HANDOFF_CASE)/arcs --handoff $(HANDOFF_CASE) \
	  --kit-liberty $(KIT_DIR)/lib/NLDM --shown 100000 > $(HANDOFF_CASE)/check_views.txt 2>&1; then \
	  tail -3 $(HANDOFF_CASE)/check_views.txt; echo "check_views.py passed the views of release 1.2"; exit 1; fi
	@for finding in "scan_shift_ss.lib is missing" "area 21783" "area 97183" "holds no set_units" \
	    "C_max drain_data.*difference" "C_max prach_ready.*difference" "scan_out.*false path"; do \
	  count=$$(grep -c "^FAIL .*$$finding" $(HANDOFF_CASE)/check_views.txt); \
	  echo "$$finding: $$count FAIL lines"; \
	  test $$count -gt 0 || { echo "check_views.py missed the fault: $$finding"; exit 1; }; done
	@tail -1 $(HANDOFF_CASE)/check_views.txt
	@if $(PYTHON_EXE) scripts/check_gds.py --gds $(HANDOFF_CASE_DIR)/merlin_prach/merlin_prach.gds --top merlin_prach \
	  --cells $(CELL_GDS) --block prach_lane=$(HANDOFF_CASE_DIR)/prach_lane/prach_lane.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(HANDOFF_CASE)/check_gds.txt 2>&1; then \
	  cat $(HANDOFF_CASE)/check_gds.txt; echo "check_gds.py passed the top's GDS of release 1.2"; exit 1; fi
	@count=$$(grep -c "^FAIL cell .*every shape twice" $(HANDOFF_CASE)/check_gds.txt); \
	echo "cells with every shape twice: $$count FAIL lines"; \
	test $$count -gt 0 || { echo "check_gds.py missed the doubled cells"; exit 1; }
	@echo "check_views.py and check_gds.py rejected the views of release 1.2 as they must"
