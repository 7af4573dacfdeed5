PNR_STAGES := floorplan pdn place cts route eco

NETLIST_prach_lane ?= build/synth/prach_lane/prach_lane.v
NETLIST_merlin_prach ?= build/synth/merlin_prach/merlin_prach.v

pnr_env = LEVEL=$(1) KIT_DIR=$(KIT_DIR) PNR_DIR=build/pnr/$(1) SDC_FILE=constraints/$(1).sdc \
  NETLIST=$(NETLIST_$(1)) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS)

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

# metal-only change of release 1.5, on the final database of the top
METAL_ECO_DIR := build/eco/pnr/merlin_prach
.PHONY: merlin_prach-metal-eco
merlin_prach-metal-eco: $(KIT_STAMP)
	mkdir -p $(METAL_ECO_DIR)
	$(call pnr_env,merlin_prach) PNR_DIR=$(METAL_ECO_DIR) START_DIR=build/pnr/merlin_prach \
	  $(PNR_RUN) -log $(METAL_ECO_DIR)/metal_eco.log flow/merlin_prach/metal_eco.tcl

# The masks that the change touches, from the two GDS files layer by layer.
# Only metal, via and their pin and label layers may change.
MASK_METALS := M1=19/0 M1.PIN=19/251 M1.LABEL=19/2 \
  $(foreach number,2 3 4 5 6 7 8 9,M$(number)=$(number)0/0 M$(number).PIN=$(number)0/251 M$(number).LABEL=$(number)0/2) \
  V0=18/0 V1=21/0 $(foreach number,2 3 4 5 6 7 8 9,V$(number)=$(number)5/0)
.PHONY: compare-masks
compare-masks: build/pnr/merlin_prach/final.gds $(METAL_ECO_DIR)/final.gds
	$(PYTHON_EXE) scripts/compare_masks.py --before build/pnr/merlin_prach/final.gds --after $(METAL_ECO_DIR)/final.gds \
	  --top merlin_prach $(addprefix --metal ,$(MASK_METALS)) \
	  > $(METAL_ECO_DIR)/masks.txt 2>&1; status=$$?; cat $(METAL_ECO_DIR)/masks.txt; exit $$status

MEMORY_LEFS := $(addprefix $(KIT_DIR)/lef/,fakeram7_256x32.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

build/pnr/%.png: build/pnr/%.def
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) DEF_FILE=$< IMAGE_FILE=$@ \
	  LEF_FILES="$(MEMORY_LEFS) $(if $(findstring merlin_prach,$*),$(BLOCK_LEFS_merlin_prach))" openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/image.tcl

# hand-off views of the lane, one session a corner
VIEW_DIR := build/views/prach_lane
prach_lane-abstract:
	mkdir -p $(VIEW_DIR)
	$(MAKE) prach_lane-views CORNERS=slow VIEW_DIR=$(VIEW_DIR) ABSTRACT=1
	$(MAKE) prach_lane-views CORNERS=typical VIEW_DIR=$(VIEW_DIR)
	$(MAKE) prach_lane-views CORNERS=fast VIEW_DIR=$(VIEW_DIR)
	cp build/pnr/prach_lane/final.v $(VIEW_DIR)/prach_lane.v
	cp build/pnr/prach_lane/final.spef $(VIEW_DIR)/prach_lane.spef
	cp constraints/prach_lane.sdc $(VIEW_DIR)/prach_lane.sdc
	ls -l $(VIEW_DIR)

BLOCK_LEFS_merlin_prach := build/views/prach_lane/prach_lane.lef
BLOCK_GDS_merlin_prach := build/pnr/prach_lane/final.gds
check_floorplan = KIT_DIR=$(KIT_DIR) LEVEL=$(1) DEF_FILE=$(2) LEF_FILES="$(MEMORY_LEFS) $(BLOCK_LEFS_$(1))" \
  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-case
check-floorplan:
	$(call check_floorplan,prach_lane,build/pnr/prach_lane/place.def)
	$(call check_floorplan,merlin_prach,build/pnr/merlin_prach/place.def)

# The cases break a placed lane and the placed top's outline on purpose; the
# check must reject both, the top for each of its outline faults.
check-floorplan-case:
	$(call pnr_env,prach_lane) $(PNR_RUN) tests/cases/floorplan_faults.tcl
	@if $(call check_floorplan,prach_lane,build/pnr/prach_lane/faults.def); then \
	  echo "check_floorplan.tcl passed a lane with floorplan faults"; exit 1; \
	else echo "check_floorplan.tcl rejected the faulty lane as it must"; fi
	$(call pnr_env,merlin_prach) $(PNR_RUN) tests/cases/top_outline_faults.tcl
	@if $(call check_floorplan,merlin_prach,build/pnr/merlin_prach/outline_faults.def) \
	  > build/pnr/merlin_prach/outline_faults.log; then \
	  echo "check_floorplan.tcl passed the top in the outline of release 1.1"; exit 1; fi
	@grep "^FAIL" build/pnr/merlin_prach/outline_faults.log
	@for finding in "die area" "north lanes leave" "south lanes leave" "north channel is" "u_lane2 .* reaches out"; do \
	  grep -q "^FAIL .*$$finding" build/pnr/merlin_prach/outline_faults.log \
	    || { echo "check_floorplan.tcl missed the fault: $$finding"; exit 1; }; done
	@echo "check_floorplan.tcl rejected the top's outline faults as it must"

# GDS
# KLayout streams the final DEF with the platform's layer map. Each standard
# cell is filled from the kit's GDS and each hardened block is taken with its
# whole tree from its own GDS, so no cell is defined or drawn twice. The
# memories have no layout and stay undefined in the stream. The read-back
# check must pass before the file replaces final.gds.
CELL_LEFS := $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
GDS_BLOCKS_merlin_prach := prach_lane=$(BLOCK_GDS_merlin_prach)

build/pnr/merlin_prach/final.gds: $(BLOCK_GDS_merlin_prach)

# one level's GDS from the DEF in folder $(1), level $(2)
define merge_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) \
	  --lef-files $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MEMORY_LEFS) $(BLOCK_LEFS_$(2))
	klayout -zz -rd design=$(2) -rd def_file=$(1)/final.def -rd tech_file=$(1)/klayout.lyt \
	  -rd cell_gds="$(CELL_GDS)" -rd blocks="$(GDS_BLOCKS_$(2))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out_file=$(1)/merged.gds -r scripts/merge_gds.py > $(1)/gds.log 2>&1 \
	  || { tail -20 $(1)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds.py --gds $(1)/merged.gds --top $(2) --cells $(CELL_GDS) \
	  $(addprefix --block ,$(GDS_BLOCKS_$(2))) --allow-empty '$(GDS_ALLOW_EMPTY)' > $(1)/gds_check.log 2>&1 \
	  || { grep FAIL $(1)/gds_check.log | head -20; exit 1; }
	mv $(1)/merged.gds $(1)/final.gds
	tail -4 $(1)/gds_check.log
endef

build/pnr/%/final.gds: build/pnr/%/final.def $(KIT_STAMP)
	$(call merge_gds,build/pnr/$*,$*)

$(METAL_ECO_DIR)/final.gds: $(METAL_ECO_DIR)/final.def $(BLOCK_GDS_merlin_prach) $(KIT_STAMP)
	$(call merge_gds,$(METAL_ECO_DIR),merlin_prach)

# the documents' pictures, written from the routed layouts' images
doc/merlin_prach_routed.png: build/pnr/merlin_prach/final.png
	convert $< -resize 1200x1200 $@

doc/prach_lane_routed.png: build/pnr/prach_lane/final.png
	convert $< -resize 900x900 -colors 64 $@

# the spares of each level, with the reach of each cluster
doc/prach_lane_spares.png: build/pnr/prach_lane/final.def
	cd scripts && $(PYTHON_EXE) spares_picture.py --def ../$< --lef $(addprefix ../,$(MEMORY_LEFS)) --width 900 --out ../$@

doc/merlin_prach_spares.png: build/pnr/merlin_prach/final.def
	cd scripts && $(PYTHON_EXE) spares_picture.py --def ../$< --lef $(addprefix ../,$(MEMORY_LEFS) $(BLOCK_LEFS_merlin_prach)) \
	  --width 1200 --out ../$@
