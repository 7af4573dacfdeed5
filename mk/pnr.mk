PNR_STAGES := floorplan pdn place cts route eco

NETLIST_prach_lane ?= build/synth/prach_lane/prach_lane.v
NETLIST_merlin_prach ?= build/synth/merlin_prach/merlin_prach.v

pnr_env = LEVEL=$(1) KIT_DIR=$(KIT_DIR) PNR_DIR=build/pnr/$(1) SDC_FILE=constraints/$(1).sdc \
  NETLIST=$(NETLIST_$(1)) THREADS=$(THREADS)

.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level)-,$(PNR_STAGES)))

# A stage's database is remade only on request (make prach_lane-place), so a
# new netlist does not silently restart the layout.
define pnr_rules
$(1)-floorplan: $(KIT_STAMP)
	mkdir -p build/pnr/$(1)
	$(call pnr_env,$(1)) $(PNR_RUN) -log build/pnr/$(1)/floorplan.log flow/$(1)/floorplan.tcl

$(1)-pdn $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-views: $(1)-%:
	$(call pnr_env,$(1)) $(PNR_RUN) -log build/pnr/$(1)/$$*.log flow/$(1)/$$*.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call pnr_rules,$(level))))

MEMORY_LEFS := $(addprefix $(KIT_DIR)/lef/,fakeram7_256x32.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

build/pnr/%.png: build/pnr/%.def
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) DEF_FILE=$< IMAGE_FILE=$@ \
	  LEF_FILES="$(MEMORY_LEFS) $(if $(findstring merlin_prach,$*),$(BLOCK_LEFS_merlin_prach))" openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/image.tcl

# one session a corner
prach_lane-abstract:
	$(MAKE) prach_lane-views CORNERS=slow
	$(MAKE) prach_lane-views CORNERS=fast

BLOCK_LEFS_merlin_prach := build/pnr/prach_lane/prach_lane.lef
check_floorplan = KIT_DIR=$(KIT_DIR) LEVEL=$(1) DEF_FILE=$(2) LEF_FILES="$(MEMORY_LEFS) $(BLOCK_LEFS_$(1))" \
  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-case
check-floorplan:
	$(call check_floorplan,prach_lane,build/pnr/prach_lane/place.def)
	$(call check_floorplan,merlin_prach,build/pnr/merlin_prach/place.def)

# The case breaks a placed lane on purpose; the check must reject it.
check-floorplan-case:
	$(call pnr_env,prach_lane) $(PNR_RUN) tests/cases/floorplan_faults.tcl
	@if $(call check_floorplan,prach_lane,build/pnr/prach_lane/faults.def); then \
	  echo "check_floorplan.tcl passed a lane with floorplan faults"; exit 1; \
	else echo "check_floorplan.tcl rejected the faulty lane as it must"; fi
